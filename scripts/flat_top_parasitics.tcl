set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(FLAT_TOP_OUT)
file mkdir $out

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $::env(FLAT_TOP_LEFS) {
  read_lef $lef
}
foreach lib $::env(FLAT_TOP_LIBS) {
  read_liberty $lib
}
read_db $::env(FLAT_TOP_DB)
source $platform/setRC.tcl

# ESTIMATED PARASITICS
# Before routing the wires are estimated from placement, with the clock layer
# that the top's own flow takes.
if {$::env(FLAT_TOP_PARASITICS) eq "estimate"} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement -spef_file $out/tsu_top.spef
}

# EXTRACTED PARASITICS
# The same rules and supply-layer resistances as the top's final stage, whose
# last database has no SPEF of its own.
if {$::env(FLAT_TOP_PARASITICS) eq "extract"} {
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/tsu_top.spef
}

write_verilog $out/tsu_top.v
puts "FLAT TOP: $::env(FLAT_TOP_PARASITICS) from $::env(FLAT_TOP_DB) to $out"
