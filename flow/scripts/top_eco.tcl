set ::clock_tree_built 1
set stage_in 6_final
source flow/scripts/top_read.tcl
source flow/scripts/top_reports.tcl
source flow/scripts/top_clock.tcl
source flow/scripts/top_grt_layers.tcl
set block [ord::get_db_block]

# Each net's pins and their places, to find the nets that the repair changes.
proc top_net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[$iterm getInst] getLocation]
    }]]
  }
  return $pins
}

# EXTRACTED PARASITICS
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
top_report_timing $out/6_eco_before.rpt

# REPAIR
# Hold at both corners, then setup, on the extracted wires. Fill is taken out
# so that the new cells find room, and put back once they are routed.
set before [top_net_pins]
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $::env(TOP_ECO_HOLD_MARGIN)
repair_timing -setup -skip_buffer_removal -setup_margin $::env(TOP_ECO_SETUP_MARGIN)
detailed_placement
set after [top_net_pins]
set changed 0
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr changed
  }
}
puts "ECO: $changed nets changed"
global_route -end_incremental -congestion_report_file $out/6_eco_congestion.rpt
detailed_route -output_drc $out/6_eco_drc.rpt -bottom_routing_layer $::env(TOP_MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(TOP_MAX_ROUTING_LAYER) -droute_end_iter 30 -verbose 1
set markers 0
if {[file exists $out/6_eco_drc.rpt]} {
  set markers [regexp -all {violation type} [read [open $out/6_eco_drc.rpt]]]
}
puts "Router violations after the ECO: $markers"

# FILL AND THE DATABASE FOR SIGN-OFF
filler_placement $::env(TOP_FILL_CELLS)
global_connect
check_placement -verbose
write_db $out/6_eco.odb
write_def $out/tsu_top_final.def
write_verilog $out/6_eco.v

# EXTRACTED TIMING
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
top_report_timing $out/6_eco_timing.rpt
top_report_clock slow $::env(TOP_PORT_LIB_SLOW)
top_report_clock fast $::env(TOP_PORT_LIB_FAST)
report_design_area
set cells 0
foreach inst [$block getInsts] {
  if {![regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]} {
    incr cells
  }
}
puts "Cells: $cells placed cells without fill, decap and taps"
