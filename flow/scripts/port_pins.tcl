# Pins by interface: spine edge west, MAC edge east (R0). Horizontal pins on M4
# and M6, alternating, and never on M6 inside a reserved band. Spine-edge M6 pins
# reach PORT_M6_PIN_DEPTH into the partition for the top's drops from M7.
source $::env(PORT_SCRIPTS)/port_bands.tcl

set block [ord::get_db_block]
set ::dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set ::die [$block getDieArea]

set spine_groups {
  {desc_valid desc_ready desc_data[*]}
  {cmpl_valid cmpl_ready cmpl_data[*]}
  {scan_en test_mode scan_in[*] scan_out[*]}
  {clk_core rst_n}
  {tb_time[*]}
  {reg_wr_valid reg_wr_addr[*] reg_wr_data[*]}
  {smp_valid smp_data[*]}
  {evt_desc_drop evt_cmpl_drop}
}
set mac_groups {
  {mac_rx_sof mac_rx_event}
  {rxrec_valid rxrec_data[*]}
  {mac_tx_sof mac_tx_tag[*]}
  {mac_rel_valid mac_rel_ready mac_rel_data[*]}
}

proc bus_index {name} {
  if {[regexp {\[([0-9]+)\]$} $name -> index]} { return $index }
  return -1
}

# Port names in group order, bus bits from 0 up; every port exactly once.
proc ordered_ports {groups} {
  set names {}
  foreach group $groups {
    foreach pattern $group {
      set glob [string map {[ \\[ ] \\]} $pattern]
      set matched {}
      foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $glob [$bterm getName]]} { lappend matched [$bterm getName] }
      }
      if {![llength $matched]} { error "pin pattern $pattern matches no port" }
      foreach name [lsort -command {apply {{a b} {expr {[bus_index $a] - [bus_index $b]}}}} $matched] {
        lappend names $name
      }
    }
  }
  return $names
}

proc track_origin_step {layer_name} {
  foreach grid [[ord::get_db_block] getTrackGrids] {
    if {[[$grid getTechLayer] getName] eq $layer_name} {
      lassign [$grid getGridPatternY 0] origin count step
      return [list $origin $step]
    }
  }
  error "no tracks on $layer_name"
}

proc in_band {y half_width} {
  foreach band [port_m6_bands] {
    lassign $band low high
    if {$y + $half_width > $low && $y - $half_width < $high} { return 1 }
  }
  return 0
}

# Place the ports evenly along one edge, alternating M4 and M6.
proc place_edge {names edge m6_depth} {
  global dbu die
  set margin [expr {2 * $dbu}]
  set low [expr {[$die yMin] + $margin}]
  set high [expr {[$die yMax] - $margin}]
  set pitch [expr {double($high - $low) / [llength $names]}]
  set used {M4 {} M6 {}}

  set i 0
  foreach name $names {
    set target [expr {$low + ($i + 0.5) * $pitch}]
    set layer [expr {$i % 2 ? "M6" : "M4"}]
    if {$layer eq "M6" && [in_band $target [expr {$dbu}]]} { set layer M4 }

    lassign [track_origin_step $layer] origin step
    set y [expr {$origin + round(($target - $origin) / double($step)) * $step}]
    while {$y in [dict get $used $layer]} { incr y $step }
    dict lappend used $layer $y

    set depth [expr {$layer eq "M6" ? $m6_depth : 0.5}]
    set width [expr {$layer eq "M6" ? 0.032 : 0.024}]
    if {$edge eq "west"} {
      set x [expr {[$die xMin] / double($dbu) + $depth / 2.0}]
    } else {
      set x [expr {[$die xMax] / double($dbu) - $depth / 2.0}]
    }
    place_pin -pin_name $name -layer $layer -location [list $x [expr {$y / double($dbu)}]] \
      -pin_size [list $depth $width]
    incr i
  }
}

place_edge [ordered_ports $spine_groups] west $::env(PORT_M6_PIN_DEPTH)
place_edge [ordered_ports $mac_groups] east 0.5

# Every port must have been placed by the lists above.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![llength [$bterm getBPins]]} { error "port [$bterm getName] is in no pin group" }
}
