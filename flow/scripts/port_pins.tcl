# Pins by interface: spine edge west, MAC edge east (R0). Spine-edge pins all
# stand on M6 between the reserved bands and reach PORT_M6_PIN_DEPTH into the
# partition, so that the top can drop onto them from M7 over the strip along
# the edge or run along them on M6 from the spine. An M4 pin there could be
# reached only from the spine, where the router's via onto it would stand over
# the partition. MAC-edge pins alternate between M4 and M6, and none of them
# stands on M6 inside a band.
source $::env(PORT_SCRIPTS)/port_bands.tcl

set block [ord::get_db_block]
set ::dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set ::die [$block getDieArea]

# Along the spine edge, from the bottom: the ports with the shortest budgets,
# then the register writes, then the completions and descriptors at the top.
# The far pair's descriptor and completion wires come down from the top edge
# and the rest of its wires up from the channel, so the two sets do not meet.
set spine_groups {
  {clk_core rst_n}
  {tb_time[*]}
  {smp_valid smp_data[*]}
  {evt_desc_drop evt_cmpl_drop}
  {scan_en test_mode scan_in[*] scan_out[*]}
  {reg_wr_valid reg_wr_addr[*] reg_wr_data[*]}
  {cmpl_valid cmpl_ready cmpl_data[*]}
  {desc_valid desc_ready desc_data[*]}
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

# Stretches of the edge, as {low high} in database units, that keep 1 um
# clear of every reserved band
proc free_stretches {low high} {
  set stretches {}
  foreach band [lsort -integer -index 0 [port_m6_bands]] {
    lassign $band band_low band_high
    set stop [expr {$band_low - $::dbu}]
    if {$stop > $low} { lappend stretches [list $low $stop] }
    set low [expr {max($low, $band_high + $::dbu)}]
  }
  if {$high > $low} { lappend stretches [list $low $high] }
  return $stretches
}

# Place the ports in order along one edge. On the spine edge every port stands
# on M6, spread evenly over the stretches clear of the bands. On the MAC edge
# the ports alternate between M4 and M6, spread evenly over the whole edge,
# with M4 where an M6 pin would fall within 1 um of a band.
proc place_edge {names edge m6_depth alternate} {
  global dbu die
  set margin [expr {2 * $dbu}]
  set low [expr {[$die yMin] + $margin}]
  set high [expr {[$die yMax] - $margin}]
  set stretches [expr {$alternate ? [list [list $low $high]] : [free_stretches $low $high]}]
  set length 0
  foreach stretch $stretches { incr length [expr {[lindex $stretch 1] - [lindex $stretch 0]}] }
  set pitch [expr {double($length) / [llength $names]}]
  set used {M4 {} M6 {}}

  set i 0
  foreach name $names {
    set along [expr {($i + 0.5) * $pitch}]
    foreach stretch $stretches {
      lassign $stretch start stop
      if {$along <= $stop - $start} { break }
      set along [expr {$along - ($stop - $start)}]
    }
    set target [expr {$start + $along}]
    set layer [expr {$alternate && $i % 2 == 0 ? "M4" : "M6"}]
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

place_edge [ordered_ports $spine_groups] west $::env(PORT_M6_PIN_DEPTH) 0
place_edge [ordered_ports $mac_groups] east 0.5 1

# Every port must have been placed by the lists above.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![llength [$bterm getBPins]]} { error "port [$bterm getName] is in no pin group" }
}
