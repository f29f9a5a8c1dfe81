set ::clock_tree_built 1
set stage_in 6_eco
source flow/scripts/top_read.tcl
source flow/scripts/top_reports.tcl
source flow/scripts/top_clock.tcl
source flow/scripts/top_grt_layers.tcl
set out $::env(ECO2_TOP_BUILD)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set m5 [$tech findLayer M5]
set m6 [$tech findLayer M6]

proc um {value} {
  format %.3f [expr {$value / double($::dbu)}]
}

# EXTRACTED TIMING OF ECO 1
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
top_report_timing $out/6_eco_before.rpt

# PLACEMENT AND WIRES OF ECO 1
proc eco_wire {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set data {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    lappend data [$wire getOpcode $i] [$wire getData $i]
  }
  return $data
}
set placed_before [dict create]
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set wires_before [dict create]
foreach net [$block getNets] {
  dict set wires_before [$net getName] [eco_wire $net]
}

# BANDS AND PARTITIONS
# The bands are the heights of the top's M6 routing blockages over the
# partitions and the spine. From here on they span the die.
set die [$block getDieArea]
set bands {}
set blockages {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $m6} continue
  lappend bands [list [$box yMin] [$box yMax]]
  lappend blockages [list [$box xMin] [$box xMax]]
}
set bands [lsort -unique -integer -index 0 $bands]
if {[llength $bands] == 0} {
  error "ECO FAULT: no M6 routing blockage marks a band"
}
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend partitions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
puts "ECO bands: [llength $bands] ([join [lmap band $bands { format {%s to %s} [um [lindex $band 0]] [um [lindex $band 1]] }] {, }] um)"

proc in_band {x0 y0 x1 y1} {
  foreach band $::bands {
    lassign $band low high
    if {$y1 > $low && $y0 < $high} {
      return 1
    }
  }
  return 0
}

proc band_of {y0 y1} {
  set index 0
  foreach band $::bands {
    lassign $band low high
    if {$y1 > $low && $y0 < $high} {
      return $index
    }
    incr index
  }
  return -1
}

proc in_partition {x0 y0 x1 y1} {
  foreach box $::partitions {
    lassign $box px0 py0 px1 py1
    if {$x0 >= $px0 && $x1 <= $px1 && $y0 >= $py0 && $y1 <= $py1} {
      return 1
    }
  }
  return 0
}

proc on_layer {box layer} {
  if {[$box isVia]} {
    foreach via_box [$box getViaBoxes] {
      if {[$via_box getTechLayer] eq $layer} {
        return 1
      }
    }
    return 0
  }
  expr {[$box getTechLayer] eq $layer}
}

# TOP M6 IN THE BANDS OUTSIDE THE PARTITIONS
# Supply: the M6 pads of the via stacks from the M7 straps down to the rails,
# with the V5 and V6 cuts that they hold. Each removed V5 marks a column whose
# rows the new M5 strap must reach.
set supply_removed [dict create]
set columns [dict create]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![on_layer $box $m6]} continue
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      if {![in_band $x0 $y0 $x1 $y1] || [in_partition $x0 $y0 $x1 $y1]} continue
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        set kind "[[$via getBottomLayer] getName]-[[$via getTopLayer] getName] via"
        if {[$via getBottomLayer] eq $m5} {
          dict lappend columns [list $net_name [expr {($x0 + $x1) / 2}] [band_of $y0 $y1]] [list $y0 $y1]
        }
      } else {
        set kind "M6 pad"
      }
      dict lappend supply_removed "$net_name $kind" [list $x0 $y0 $x1 $y1]
      odb::dbSBox_destroy $box
    }
  }
}
dict for {kind boxes} $supply_removed {
  puts "ECO supply shapes removed: $kind [llength $boxes]"
}

# Signal nets with M6 wires or via pads there
set signal_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  set iterator [odb::dbWireShapeItr]
  $iterator begin [$net getWire]
  set shape [odb::dbShape]
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
      if {[$via getTopLayer] ne $m6 && [$via getBottomLayer] ne $m6} continue
    } elseif {[$shape getTechLayer] ne $m6} {
      continue
    }
    if {[in_band [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] &&
        ![in_partition [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
      lappend signal_nets $net
      break
    }
  }
}
puts "ECO signal nets with M6 in the bands outside the partitions: [llength $signal_nets]\
  [join [lmap net $signal_nets { $net getName }] {, }]"

# M5 STRAPS ACROSS THE BANDS
# Each column of removed stacks gets an M5 strap over its rows in the band
# that runs on past the band's edges over the next ECO2_STRAP_STACKS stacks
# of its rail, which still reach M7 through M6 there. M5 takes rectangles
# only, so the strap is centred on the stacks' M4-M5 via pads and covers them
# whole, at the narrowest of the kit's M5 widths that does.
set m5_widths {0.024 0.12 0.216 0.312 0.408 0.504 0.6 0.696 0.792 0.888 0.984}
set reach $::env(ECO2_STRAP_STACKS)
set straps {}
dict for {column rows} $columns {
  lassign $column net_name centre
  set net [$block findNet $net_name]
  lassign [lindex $bands [lindex $column 2]] low high

  # M4-M5 via pads of the same column. A pad whose row keeps its V5 cut is a
  # full stack; the others are the band's rows that the strap must reach.
  set cuts {}
  set pads {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
      if {[$box xMin] > $centre || [$box xMax] < $centre} continue
      if {[$via getBottomLayer] eq $m5 && [$via getTopLayer] eq $m6} {
        lappend cuts [list [$box yMin] [$box yMax]]
      } elseif {[$via getTopLayer] eq $m5} {
        foreach via_box [$box getViaBoxes] {
          if {[$via_box getTechLayer] eq $m5} {
            lappend pads [list [$via_box yMin] [$via_box yMax] [$via_box xMin] [$via_box xMax]]
          }
        }
      }
    }
  }
  set inside {}
  set below {}
  set above {}
  foreach pad $pads {
    lassign $pad y0 y1
    set full 0
    foreach cut $cuts {
      if {[lindex $cut 1] > $y0 && [lindex $cut 0] < $y1} {
        set full 1
      }
    }
    if {!$full && $y1 > $low && $y0 < $high} {
      lappend inside $pad
    } elseif {$full && $y1 <= $low} {
      lappend below $pad
    } elseif {$full && $y0 >= $high} {
      lappend above $pad
    }
  }
  if {[llength $inside] != [llength $rows]} {
    error "ECO FAULT: $net_name column at [um $centre] um has [llength $inside] rows without a V5 cut in the band,\
      but [llength $rows] cuts were removed there"
  }
  set below [lrange [lsort -integer -decreasing -index 0 $below] 0 [expr {$reach - 1}]]
  set above [lrange [lsort -integer -index 0 $above] 0 [expr {$reach - 1}]]
  if {[llength $below] < $reach || [llength $above] < $reach} {
    error "ECO FAULT: $net_name column at [um $centre] um has [llength $below] and [llength $above] full stacks\
      below and above the band, not $reach"
  }
  set pads [concat $inside $below $above]

  # The other M5 shapes of the rail on those rows (the stacks' M5 fill and
  # the remaining V5 cuts' pads) must lie inside the strap as well.
  set y0 [tcl::mathfunc::min {*}[lmap pad $pads { lindex $pad 0 }]]
  set y1 [tcl::mathfunc::max {*}[lmap pad $pads { lindex $pad 1 }]]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      foreach shape [expr {[$box isVia] ? [$box getViaBoxes] : [list $box]}] {
        if {[$shape getTechLayer] ne $m5 || [$shape xMin] > $centre || [$shape xMax] < $centre} continue
        if {[$shape yMax] < $y0 || [$shape yMin] > $y1} continue
        lappend pads [list [$shape yMin] [$shape yMax] [$shape xMin] [$shape xMax]]
      }
    }
  }
  set pad_x0 [tcl::mathfunc::min {*}[lmap pad $pads { lindex $pad 2 }]]
  set pad_x1 [tcl::mathfunc::max {*}[lmap pad $pads { lindex $pad 3 }]]
  set width 0
  foreach candidate [lreverse $m5_widths] {
    set candidate [expr {round($candidate * $dbu)}]
    if {$candidate >= $pad_x1 - $pad_x0} {
      set width $candidate
    }
  }
  if {$width == 0} {
    error "ECO FAULT: no M5 width covers the pads of the $net_name column at [um $centre] um"
  }
  set track [expr {($pad_x0 + $pad_x1) / 2}]
  set y0 [tcl::mathfunc::min {*}[lmap pad $pads { lindex $pad 0 }]]
  set y1 [tcl::mathfunc::max {*}[lmap pad $pads { lindex $pad 1 }]]
  set x0 [expr {$track - $width / 2}]
  set x1 [expr {$track + $width / 2}]
  set swire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $swire $m5 $x0 $y0 $x1 $y1 STRIPE
  lappend straps [list $net_name $x0 $y0 $x1 $y1]
  puts "ECO M5 strap: $net_name [um $x0] [um $y0] [um $x1] [um $y1] um, [llength $inside] rows in the band,\
    [llength $below] and [llength $above] stacks beyond"
}
puts "ECO supply shapes added: [llength $straps] M5 straps"

# Signal nets whose wires the straps would meet: any M5 shape within the
# layer's wide-metal spacing of a strap
set spacing [expr {round(0.072 * $dbu)}]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL" || $net in $signal_nets} continue
  set iterator [odb::dbWireShapeItr]
  $iterator begin [$net getWire]
  set shape [odb::dbShape]
  set hit 0
  while {!$hit && [$iterator next $shape]} {
    set boxes {}
    if {[$shape isVia]} {
      set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
      if {[$via getTopLayer] ne $m5 && [$via getBottomLayer] ne $m5} continue
    } elseif {[$shape getTechLayer] ne $m5} {
      continue
    }
    foreach strap $straps {
      lassign $strap name x0 y0 x1 y1
      if {[$shape xMax] > $x0 - $spacing && [$shape xMin] < $x1 + $spacing &&
          [$shape yMax] > $y0 - $spacing && [$shape yMin] < $y1 + $spacing} {
        set hit 1
      }
    }
  }
  if {$hit} {
    lappend signal_nets $net
    puts "ECO signal net beside a strap: [$net getName]"
  }
}

# BLOCKAGES ACROSS THE SIDE MARGINS
# The bands' M6 blockages are widened to the die's edges, so that the router
# keeps the rerouted nets off M6 there.
set added_blockages 0
foreach band $bands {
  lassign $band low high
  set covered [lsort -integer -index 0 [lmap obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $m6 || [$box yMin] != $low || [$box yMax] != $high} continue
    list [$box xMin] [$box xMax]
  }]]
  set x [$die xMin]
  foreach span [concat $covered [list [list [$die xMax] [$die xMax]]]] {
    lassign $span span_x0 span_x1
    if {$span_x0 > $x} {
      odb::dbObstruction_create $block $m6 $x $low $span_x0 $high
      incr added_blockages
    }
    set x [expr {max($x, $span_x1)}]
  }
}
puts "ECO M6 routing blockages added: $added_blockages"

# ROUTING OF THE CHANGED NETS
global_route -start_incremental
foreach net $signal_nets {
  odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental -congestion_report_file $out/6_eco_congestion.rpt
detailed_route -output_drc $out/6_eco_drc.rpt -bottom_routing_layer $::env(TOP_MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(TOP_MAX_ROUTING_LAYER) -droute_end_iter 30 -verbose 1
set markers 0
if {[file exists $out/6_eco_drc.rpt]} {
  set markers [regexp -all {violation type} [read [open $out/6_eco_drc.rpt]]]
}
puts "ECO router violations: $markers"

# NO TOP M6 LEFT IN THE BANDS OUTSIDE THE PARTITIONS
set left 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[on_layer $box $m6] && [in_band [$box xMin] [$box yMin] [$box xMax] [$box yMax]] &&
          ![in_partition [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        incr left
      }
    }
  }
  if {[$net getWire] eq "NULL"} continue
  set iterator [odb::dbWireShapeItr]
  $iterator begin [$net getWire]
  set shape [odb::dbShape]
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
      if {[$via getTopLayer] ne $m6 && [$via getBottomLayer] ne $m6} continue
    } elseif {[$shape getTechLayer] ne $m6} {
      continue
    }
    if {[in_band [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] &&
        ![in_partition [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
      incr left
    }
  }
}
puts "ECO M6 shapes left in the bands outside the partitions: $left"

# CHANGES AGAINST ECO 1
set added {}
set resized {}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed_before $name]} {
    lappend added $name
    continue
  }
  lassign [dict get $placed_before $name] master location orient
  if {$master ne [[$inst getMaster] getName]} {
    lappend resized $name
  }
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    lappend moved $name
  }
  dict unset placed_before $name
}
set removed [dict keys $placed_before]
set rerouted {}
foreach net [$block getNets] {
  if {![dict exists $wires_before [$net getName]] || [dict get $wires_before [$net getName]] ne [eco_wire $net]} {
    lappend rerouted [$net getName]
  }
}
foreach {label names} [list "cells added" $added "cells removed" $removed "cells resized" $resized \
    "cells moved" $moved "nets rerouted" [lsort $rerouted]] {
  puts [string trimright "ECO $label: [llength $names] [join $names {, }]"]
}
if {$markers || $left || [llength $added] || [llength $removed] || [llength $resized] || [llength $moved]} {
  error "ECO FAULT: $markers router violations, $left M6 shapes in the bands, or cells added, removed,\
    resized or moved"
}

# THE DATABASE FOR SIGN-OFF
check_placement -verbose
write_db $out/6_eco.odb
write_def $out/tsu_top_final.def
write_verilog $out/6_eco.v

# EXTRACTED TIMING
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
top_report_timing $out/6_eco_timing.rpt
top_report_clock slow $::env(TOP_PORT_LIB_SLOW)
top_report_clock fast $::env(TOP_PORT_LIB_FAST)
