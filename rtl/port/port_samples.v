// Servo sample merge of the RX and TX stamp units onto one output.
module port_samples (
    input         clk,
    input         rst_n,
    input         scan_en,
    input         rx_valid,
    input  [63:0] rx_data,
    input         tx_valid,
    input  [63:0] tx_data,
    output        smp_valid,
    output [64:0] smp_data
);

    // TX HOLD
    // A TX sample that meets an RX sample waits one cycle here. Frame starts
    // come at most every second cycle on each side, so neither unit offers a
    // sample in the cycle after a collision and the hold is always free.
    reg        hold_valid;
    reg [63:0] hold_data;
    wire       collide;
    wire       hold_clk;

    assign collide = rx_valid & tx_valid;

    tsu_clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (collide | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (hold_clk)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            hold_valid <= 1'b0;
        end else begin
            hold_valid <= collide;
        end
    end

    always @(posedge hold_clk) begin
        if (!rst_n) begin
            hold_data <= 64'd0;
        end else begin
            hold_data <= tx_data;
        end
    end

    // OUTPUT
    reg        out_valid;
    reg [64:0] out_data;
    wire       out_load;
    wire       out_clk;

    assign out_load = rx_valid | tx_valid | hold_valid;

    tsu_clock_gate u_out_gate (
        .clk         (clk),
        .enable      (out_load | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= out_load;
        end
    end

    always @(posedge out_clk) begin
        if (!rst_n) begin
            out_data <= 65'd0;
        end else if (rx_valid) begin
            out_data <= {1'b0, rx_data};
        end else if (hold_valid) begin
            out_data <= {1'b1, hold_data};
        end else begin
            out_data <= {1'b1, tx_data};
        end
    end

    assign smp_valid = out_valid;
    assign smp_data = out_data;

endmodule
