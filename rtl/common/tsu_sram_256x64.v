// Single-port 256x64 SRAM wrapper around the kit macro, with its own clock gate.
module tsu_sram_256x64 (
    input         clk,
    input         scan_en,
    input         ce,
    input         we,
    input  [7:0]  addr,
    input  [63:0] wdata,
    output [63:0] rdata
);

    // CLOCK GATE
    // The macro draws its clock energy on every edge, enabled or not, so its
    // clock runs only in the cycles that access it.
    wire gate_enable;
    wire macro_clk;

    assign gate_enable = ce;

    tsu_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (scan_en),
        .gated_clk   (macro_clk)
    );

    // MACRO
    wire [63:0] macro_rdata;

    fakeram_256x64 u_macro (
        .clk     (macro_clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (macro_rdata)
    );

    // READ DATA
    // With the clock gated, the macro's output holds between accesses. Built
    // with TSU_SRAM_IDLE_X, the simulation makes it unknown except in the cycle
    // after a read, as an ungated macro's model does, so that a read sampled a
    // cycle late is seen.
`ifdef TSU_SRAM_IDLE_X
    reg read_last = 1'b0;

    always @(posedge clk) begin
        read_last <= (ce === 1'b1) && (we === 1'b0);
    end

    assign rdata = read_last ? macro_rdata : {64{1'bx}};
`else
    assign rdata = macro_rdata;
`endif

    // ASSERTIONS
    always @(posedge clk) begin
        if (ce === 1'b1) begin
            assert (gate_enable === 1'b1 || scan_en === 1'b1)
                else $error("SRAM access with its clock gate closed");
        end
    end

endmodule
