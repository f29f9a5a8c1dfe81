// Simulation model of the kit's 256x64 single-port SRAM with overwriting writes.
module fakeram_256x64 (
    rd_out,
    addr_in,
    we_in,
    wd_in,
    clk,
    ce_in
);

    parameter BITS = 64;
    parameter WORD_DEPTH = 256;
    parameter ADDR_WIDTH = 8;

    output reg [BITS-1:0]   rd_out;
    input  [ADDR_WIDTH-1:0] addr_in;
    input                   we_in;
    input  [BITS-1:0]       wd_in;
    input                   clk;
    input                   ce_in;

    reg [BITS-1:0] mem [0:WORD_DEPTH-1];

    integer row;

    // Read data is defined only in the cycle after a read. Writes, idle
    // cycles and unknown controls give X, so a user that samples rd_out at
    // any other time sees it.
    always @(posedge clk) begin
        if (ce_in === 1'b1 && we_in === 1'b0 && ^addr_in !== 1'bx) begin
            rd_out <= mem[addr_in];
        end else if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
            mem[addr_in] <= wd_in;
            rd_out <= {BITS{1'bx}};
        end else if (ce_in === 1'b0) begin
            rd_out <= {BITS{1'bx}};
        end else begin
            for (row = 0; row < WORD_DEPTH; row = row + 1) begin
                mem[row] <= {BITS{1'bx}};
            end
            rd_out <= {BITS{1'bx}};
        end
    end

endmodule
