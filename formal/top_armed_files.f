--ignore-assertions
--top top_armed_compare
top_armed_compare.sv
top_reset.v
tsu_reset_sync.v
top_ahb.v
top_ahb_mutant.v
top_ahb_fabric.v
top_ahb_core.v
top_ahb_core_mutant.v
tsu_sync.v
tsu_clock_gate.v
ICGx1_ASAP7_75t_R.v
