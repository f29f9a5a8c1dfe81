// Deadline SRAM of the proofs: read data free in every step.
module tsu_sram_256x64 (
    input         clk,
    input         scan_en,
    input         ce,
    input         we,
    input  [7:0]  addr,
    input  [63:0] wdata,
    output [63:0] rdata
);

    // left undriven, so that the proof script makes it an input of every step
    wire [63:0] free_data;

    assign rdata = free_data;

endmodule
