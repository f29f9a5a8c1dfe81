set ::clock_tree_built 1
set stage_in 6_final
source flow/scripts/top_read.tcl
source flow/scripts/top_reports.tcl
source flow/scripts/top_clock.tcl
source flow/scripts/top_grt_layers.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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

# SLEW ON THE EXTRACTED WIRES
# The setup repairs after placement buffer without a design repair, and on
# extracted wires one scan enable branch stood over the limit (a BUFx2 driving
# 41 loads). A full design repair here buffered 724 nets and cost 58 ps of
# setup at sign-off, so each net over its limit is mended alone: a buffer
# driving it becomes the one of the given list that leaves the fewest pins
# over their limits, since a larger one loads the net before it, and another
# driver gets such a buffer behind it. Sign-off's extraction reads up to 9%
# more slew on these nets than this one (334.6 against 305.9 ps at one
# buffer's input), so the limit is held lower here, for the repairs that
# follow as well.
set_max_transition $::env(TOP_ECO_SLEW_LIMIT) [current_design]
proc top_slew_violators {} {
  with_output_to_variable slews { report_check_types -max_slew -violators }
  set pins {}
  foreach line [split $slews \n] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} $line -> name]} {
      lappend pins $name
    }
  }
  return $pins
}

# the buffer of the list with the fewest pins over their limits
proc top_slew_best_buffer {inst} {
  set best [get_property $inst ref_name]
  set fewest [llength [top_slew_violators]]
  foreach buffer $::env(TOP_ECO_SLEW_BUFFERS) {
    replace_cell $inst $buffer
    set count [llength [top_slew_violators]]
    if {$count < $fewest} {
      set best $buffer
      set fewest $count
    }
  }
  replace_cell $inst $best
  return "$best, $fewest pins over their limits left"
}

set drivers {}
foreach name [top_slew_violators] {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    puts "Slew: $name is no pin of a cell and stays"
    continue
  }
  foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    lappend drivers [get_full_name $driver]
  }
}
# The sized cells' pins have new shapes, so their nets are routed again below.
set sized_nets {}
set added 0
foreach name [lsort -unique $drivers] {
  set driver [get_pins $name]
  set cell [get_cells -of_objects $driver]
  set master [get_property $cell ref_name]
  if {[string match tsu_port $master]} {
    puts "Slew: $name is a partition pin and stays"
    continue
  }
  if {[string match BUF* $master]} {
    set result [top_slew_best_buffer $cell]
    puts "Slew: [get_full_name $cell] from $master to $result"
  } else {
    set location [[$block findInst [get_full_name $cell]] getLocation]
    set buffer [insert_buffer -buffer_cell [lindex $::env(TOP_ECO_SLEW_BUFFERS) 0] \
      -net [get_nets -of_objects $driver] -buffer_name slew_buffer_$added -net_name slew_net_$added \
      -location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]]
    incr added
    set result [top_slew_best_buffer $buffer]
    puts "Slew: [get_full_name $buffer] added behind $name, $result"
    set cell $buffer
  }
  foreach iterm [[$block findInst [get_full_name $cell]] getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend sized_nets [[$iterm getNet] getName]
    }
  }
}
repair_timing -hold -hold_margin $::env(TOP_ECO_HOLD_MARGIN)
repair_timing -setup -skip_buffer_removal -setup_margin $::env(TOP_ECO_SETUP_MARGIN)
detailed_placement
set after [top_net_pins]
set changed 0
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins || $name in $sized_nets} {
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
