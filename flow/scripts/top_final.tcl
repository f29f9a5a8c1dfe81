set ::clock_tree_built 1
set stage_in 5_route
source flow/scripts/top_read.tcl
source flow/scripts/top_reports.tcl
source flow/scripts/top_clock.tcl
set_max_transition -clock_path $::env(TOP_CLOCK_SLEW) [all_clocks]

# FILL
# Fill and decap cells in every free site, then every supply pin on its net.
filler_placement $::env(TOP_FILL_CELLS)
global_connect
check_placement -verbose
puts "Fill: [llength [lsearch -all -glob [lmap inst [[ord::get_db_block] getInsts] { [$inst getMaster] getName }] FILLER*]] filler cells"

# FINAL DATABASE
# Written before extraction, which drops the router's patches.
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog $out/6_final.v

# SUPPLY FEED POINTS FOR THE DROP ANALYSIS
source flow/scripts/top_power_sources.tcl

# EXTRACTED TIMING AT BOTH CORNERS
# M8 and M9 carry only the supply; the platform gives them no resistance.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_spef $out/6_final.spef
top_report_timing $out/6_final_timing.rpt
top_report_clock slow $::env(TOP_PORT_LIB_SLOW)
top_report_clock fast $::env(TOP_PORT_LIB_FAST)
report_clock_skew
report_design_area
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]} {
    incr cells
  }
}
puts "Cells: $cells placed cells without fill, decap and taps"
