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

# PORTS OF EACH PARTITION
# Each MAC and RX record port stands on the outer edge on the top's M4 track
# nearest its own partition pin, so that the top's wire between them is the
# side margin.
# Descriptors and completions stand on the bottom edge beside the spine, on the
# partition's side, the far pair's in the half of the span next to the spine.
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
  set near_end [expr {$row eq "far" ? 0.0 : $::env(TOP_HOST_PIN_SPAN) / 2.0}]
  set far_end [expr {$near_end + $::env(TOP_HOST_PIN_SPAN) / 2.0}]
  if {$column eq "left"} {
    set_io_pin_constraint -pin_names $host \
      -region bottom:[expr {$spine_left / double($dbu) - $far_end}]-[expr {$spine_left / double($dbu) - $near_end}]
  } else {
    set_io_pin_constraint -pin_names $host \
      -region bottom:[expr {$spine_right / double($dbu) + $near_end}]-[expr {$spine_right / double($dbu) + $far_end}]
  }
}

# HUB PORTS
# Clocks, resets and test ports under the spine, parser metadata to the left
# and AHB-Lite to the right, all on the bottom edge.
set_io_pin_constraint -pin_names [get_ports {clk_* rst_* scan_* test_mode}] \
  -region bottom:[expr {$spine_left / double($dbu)}]-[expr {$spine_right / double($dbu)}]
set_io_pin_constraint -pin_names [get_ports psr_*] \
  -region bottom:1-[expr {($spine_left - $host_span) / double($dbu) - 1}]
set_io_pin_constraint -pin_names [get_ports ahb_*] \
  -region bottom:[expr {($spine_right + $host_span) / double($dbu) + 1}]-[expr {$die_right / double($dbu) - 1}]

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 1
