// Core side of the register crossing: performs each request once and acknowledges it.
module top_ahb_core (
    input         clk,
    input         rst_n,
    input         scan_en,
    input         req,
    input  [15:2] held_addr,
    input         held_write,
    input  [31:0] held_wdata,
    output        ack,
    output [31:0] held_rdata,
    output        acc_valid,
    output        acc_write,
    output [15:2] acc_addr,
    output [31:0] acc_wdata,
    input         rsp_valid,
    input  [31:0] rsp_rdata
);

    // REQUEST SYNCHRONIZER
    // After a core reset the synchronizer reads 0 before it has sampled the
    // request, so the request only counts as seen low once the settled flag
    // has passed the same depth.
    wire       req_sync;
    reg  [1:0] settle;
    reg        armed;

    tsu_sync #(.WIDTH(1)) u_req_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (req),
        .q     (req_sync)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            settle <= 2'd0;
            armed <= 1'b0;
        end else begin
            settle <= {settle[0], 1'b1};
            if (settle[1] && !req_sync) begin
                armed <= 1'b1;
            end
        end
    end

    // ACCESS
    // The held address and data are sampled once, in the cycle after the
    // request is seen high, and the access uses the sampled copy.
    reg         busy;
    reg         ack_reg;
    reg         valid_reg;
    reg         write_reg;
    reg  [15:2] addr_reg;
    reg  [31:0] wdata_reg;
    wire        start;

    assign start = armed & req_sync & ~ack_reg & ~busy;

    always @(posedge clk) begin
        if (!rst_n) begin
            busy <= 1'b0;
            ack_reg <= 1'b0;
            valid_reg <= 1'b0;
        end else begin
            valid_reg <= start;
            if (start) begin
                busy <= 1'b1;
            end else if (rsp_valid) begin
                busy <= 1'b0;
                ack_reg <= 1'b1;
            end else if (ack_reg && !req_sync) begin
                ack_reg <= 1'b0;
            end
        end
    end

    wire        access_clk;

    tsu_clock_gate u_access_gate (
        .clk         (clk),
        .enable      (start | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (access_clk)
    );

    always @(posedge access_clk) begin
        if (!rst_n) begin
            write_reg <= 1'b0;
            addr_reg <= 14'd0;
            wdata_reg <= 32'd0;
        end else begin
            write_reg <= held_write;
            addr_reg <= held_addr;
            wdata_reg <= held_wdata;
        end
    end

    // READ DATA
    // No reset: a core reset must not change the data of a read that the
    // fabric side may be taking after it saw the acknowledge. For the same
    // reason its clock gate has no reset term.
    reg  [31:0] rdata_reg;
    wire        rdata_clk;

    tsu_clock_gate u_rdata_gate (
        .clk         (clk),
        .enable      (rsp_valid),
        .test_enable (scan_en),
        .gated_clk   (rdata_clk)
    );

    always @(posedge rdata_clk) begin
        rdata_reg <= rsp_rdata;
    end

    assign ack = ack_reg;
    assign held_rdata = rdata_reg;
    assign acc_valid = valid_reg;
    assign acc_write = write_reg;
    assign acc_addr = addr_reg;
    assign acc_wdata = wdata_reg;

endmodule
