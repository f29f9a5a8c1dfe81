--ignore-assertions
--top port_cmpl_compare
port_cmpl_compare.sv
port_cmpl.v
port_cmpl_mutant.v
tsu_sram_256x128.v
tsu_sram_256x128_mutant.v
port_ring_sram.v
tsu_clock_gate.v
ICGx1_ASAP7_75t_R.v
