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
# MAC and RX record ports stand on the outer edge beside their own partition,
# on M4. Descriptors and completions stand on the bottom edge beside the spine,
# on the partition's side.
foreach {name column row} $::env(TOP_SLOTS) {
  set port [string range $name end end]
  set box [[$block findInst $name] getBBox]
  set_io_pin_constraint -pin_names [get_ports "mac${port}_* rxrec${port}_*"] \
    -region $column:[expr {[$box yMin] / double($dbu) + 0.5}]-[expr {[$box yMax] / double($dbu) - 0.5}]
  set host [get_ports "desc${port}_* cmpl${port}_*"]
  if {$column eq "left"} {
    set_io_pin_constraint -pin_names $host \
      -region bottom:[expr {($spine_left - $host_span) / double($dbu)}]-[expr {$spine_left / double($dbu)}]
  } else {
    set_io_pin_constraint -pin_names $host \
      -region bottom:[expr {$spine_right / double($dbu)}]-[expr {($spine_right + $host_span) / double($dbu)}]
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
