// Reset synchronizers and the core reset pipeline of the top.
module top_reset (
    input  clk_core,
    input  clk_fabric,
    input  rst_core_n,
    input  rst_fabric_n,
    input  test_mode,
    output rst_fabric_pipe_n,
    output rst_port_near_n,
    output rst_port_far_n,
    output rst_timer_n,
    output rst_servo_n,
    output rst_regs_n,
    output rst_ahb_n
);

    // SYNCHRONIZERS
    wire rst_core_sync_n;

    tsu_reset_sync u_core_sync (
        .clk         (clk_core),
        .rst_async_n (rst_core_n),
        .test_mode   (test_mode),
        .rst_sync_n  (rst_core_sync_n)
    );

    wire rst_fabric_sync_n;

    tsu_reset_sync u_fabric_sync (
        .clk         (clk_fabric),
        .rst_async_n (rst_fabric_n),
        .test_mode   (test_mode),
        .rst_sync_n  (rst_fabric_sync_n)
    );

    // FABRIC RESET PIPELINE
    // One stage after the synchronizer, so that the fabric side's flops take
    // their synchronous reset from a flop clocked by clk_fabric and never from
    // the synchronizer's asynchronously cleared output.
    reg fabric_n;

    always @(posedge clk_fabric) begin
        if (!rst_fabric_sync_n) begin
            fabric_n <= 1'b0;
        end else begin
            fabric_n <= 1'b1;
        end
    end

    assign rst_fabric_pipe_n = fabric_n;

    // CORE RESET PIPELINE
    // Two stages after the synchronizer to every destination. The hub stage
    // feeds one final stage per destination, and the far pair's final stage
    // is placed in the spine at the channel, so every partition and the top's
    // own logic leave reset on the same edge. Each stage is reset
    // synchronously by the stage before it.
    reg hub_n;
    reg port_near_n;
    reg port_far_n;
    reg timer_n;
    reg servo_n;
    reg regs_n;
    reg ahb_n;

    always @(posedge clk_core) begin
        if (!rst_core_sync_n) begin
            hub_n <= 1'b0;
        end else begin
            hub_n <= 1'b1;
        end
    end

    always @(posedge clk_core) begin
        if (!hub_n) begin
            port_near_n <= 1'b0;
            port_far_n <= 1'b0;
            timer_n <= 1'b0;
            servo_n <= 1'b0;
            regs_n <= 1'b0;
            ahb_n <= 1'b0;
        end else begin
            port_near_n <= 1'b1;
            port_far_n <= 1'b1;
            timer_n <= 1'b1;
            servo_n <= 1'b1;
            regs_n <= 1'b1;
            ahb_n <= 1'b1;
        end
    end

    assign rst_port_near_n = port_near_n;
    assign rst_port_far_n = port_far_n;
    assign rst_timer_n = timer_n;
    assign rst_servo_n = servo_n;
    assign rst_regs_n = regs_n;
    assign rst_ahb_n = ahb_n;

endmodule
