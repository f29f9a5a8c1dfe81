// Places a gate count monitor in every SRAM wrapper.
bind tsu_sram_256x64 sram_gate_count #(.KIND("256x64")) u_gate_count (
    .clk       (clk),
    .ce        (ce),
    .gated_clk (macro_clk)
);

bind tsu_sram_256x128 sram_gate_count #(.KIND("256x128")) u_gate_count (
    .clk       (clk),
    .ce        (ce),
    .gated_clk (macro_clk)
);
