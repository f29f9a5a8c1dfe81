set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SPINE EDGES
set spine_left 0
set spine_right [[$block getDieArea] xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tsu_port"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set spine_left [expr {max($spine_left, [$box xMax])}]
  } else {
    set spine_right [expr {min($spine_right, [$box xMin])}]
  }
}
set die_right [[$block getDieArea] xMax]
set host_span [expr {round($::env(TOP_HOST_PIN_SPAN) * $dbu)}]
set far_scan {}

# PORTS OF EACH PARTITION
# Each MAC and RX record port stands on the outer edge on the top's M4 track
# nearest its own partition pin, so that the top's wire between them is the
# side margin.
# Descriptors and completions stand beside the spine, on the partition's side:
# the near pair's on the bottom edge beyond the parser and AHB ports, the far
# pair's on the top edge next to the spine, over its drop strip, so that their
# wires reach the far pair from above and leave the near pair's spine alone.
# The far pair's scan ports stand with them.
set m4_width 0.024
set pin_depth 0.084
set m4_grid [$block findTrackGrid [[$block getTech] findLayer M4]]
set m4_origin [expr {[lindex [$m4_grid getGridY] 0] / double($dbu)}]
set m4_pitch [expr {([lindex [$m4_grid getGridY] 1] - [lindex [$m4_grid getGridY] 0]) / double($dbu)}]
foreach {name column row} $::env(TOP_SLOTS) {
  set port [string range $name end end]
  set inst [$block findInst $name]
  set edge_x [expr {$column eq "left" ? $pin_depth / 2.0 : $die_right / double($dbu) - $pin_depth / 2.0}]
  set placed 0
  foreach bterm [$block getBTerms] {
    if {![regexp "^(mac|rxrec)${port}_(.*)\$" [$bterm getName] -> group rest]} {
      continue
    }
    set iterm [$inst findITerm ${group}_$rest]
    if {$iterm eq "NULL"} {
      utl::error FLW 2 "[$bterm getName] has no pin ${group}_$rest on $name"
    }
    set box [$iterm getBBox]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set pin_y [expr {$m4_origin + round(($pin_y - $m4_origin) / $m4_pitch) * $m4_pitch}]
    place_pin -pin_name [$bterm getName] -layer M4 -location [list $edge_x $pin_y] \
      -pin_size [list $pin_depth $m4_width]
    incr placed
  }
  puts "Pins opposite $name: $placed"
  set host [get_ports "desc${port}_* cmpl${port}_*"]
  if {$row eq "far"} {
    # The far pair's scan ports join its host ports on the top edge.
    for {set bit [expr {8 * $port}]} {$bit < 8 * $port + 8} {incr bit} {
      lappend host [get_ports "scan_in\\\[$bit\\\]"] [get_ports "scan_out\\\[$bit\\\]"]
      lappend far_scan scan_in\[$bit\] scan_out\[$bit\]
    }
    set host_edge top
    set near_end 0.0
  } else {
    set host_edge bottom
    set near_end $::env(TOP_HUB_PIN_SPAN)
  }
  set far_end [expr {$near_end + $::env(TOP_HOST_PIN_SPAN)}]
  if {$column eq "left"} {
    set_io_pin_constraint -pin_names $host \
      -region $host_edge:[expr {$spine_left / double($dbu) - $far_end}]-[expr {$spine_left / double($dbu) - $near_end}]
  } else {
    set_io_pin_constraint -pin_names $host \
      -region $host_edge:[expr {$spine_right / double($dbu) + $near_end}]-[expr {$spine_right / double($dbu) + $far_end}]
  }
}

# HUB PORTS
# Clocks, resets and test ports under the spine, parser metadata to the left
# of it and AHB-Lite to the right, all on the bottom edge next to the spine, so
# that their wires to the hub's logic stay out of the side margins.
set hub_test {}
foreach port [get_ports {clk_* rst_* scan_* test_mode}] {
  if {[get_full_name $port] ni $far_scan} {
    lappend hub_test $port
  }
}
set_io_pin_constraint -pin_names $hub_test \
  -region bottom:[expr {$spine_left / double($dbu)}]-[expr {$spine_right / double($dbu)}]
set hub_span [expr {round($::env(TOP_HUB_PIN_SPAN) * $dbu)}]
set_io_pin_constraint -pin_names [get_ports psr_*] \
  -region bottom:[expr {($spine_left - $hub_span) / double($dbu)}]-[expr {$spine_left / double($dbu)}]
set_io_pin_constraint -pin_names [get_ports ahb_*] \
  -region bottom:[expr {$spine_right / double($dbu)}]-[expr {($spine_right + $hub_span) / double($dbu)}]

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 1
