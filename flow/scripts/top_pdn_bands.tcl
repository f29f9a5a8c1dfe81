set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set m5 [$tech findLayer M5]
set m6 [$tech findLayer M6]

proc um {value} {
  format %.3f [expr {$value / double($::dbu)}]
}

# BANDS AND PARTITIONS
# The bands are the heights of the M6 routing blockages.
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m6} {
    lappend bands [list [$box yMin] [$box yMax]]
  }
}
set bands [lsort -unique -integer -index 0 $bands]
if {![llength $bands]} {
  error "no M6 routing blockage marks a reserved band"
}
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend partitions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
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

proc via_of {box} {
  expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}
}

# SUPPLY M6 OUTSIDE THE PARTITIONS
# The M6 pads of the stacks from the M7 straps down to the rails go, with the
# V5 and V6 cuts that they hold. Each V5 taken out marks a column whose rows
# the M5 strap below must reach.
set removed [dict create]
set columns [dict create]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![on_layer $box $m6]} continue
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      set band [band_of $y0 $y1]
      if {$band < 0 || [in_partition $x0 $y0 $x1 $y1]} continue
      if {[$box isVia]} {
        set via [via_of $box]
        set kind "[[$via getBottomLayer] getName]-[[$via getTopLayer] getName] via"
        if {[$via getBottomLayer] eq $m5} {
          dict lappend columns [list $net_name [expr {($x0 + $x1) / 2}] $band] [list $y0 $y1]
        }
      } else {
        set kind "M6 pad"
      }
      dict incr removed "$net_name $kind"
      odb::dbSBox_destroy $box
    }
  }
}
dict for {kind count} $removed {
  puts "Band supply shapes removed: $kind $count"
}

# M5 STRAPS ACROSS THE BANDS
# Each column's strap runs over its rows in the band and on past both edges
# over the next TOP_BAND_STRAP_STACKS full stacks of its rail. M5 takes
# rectangles only, so the strap is centred on the stacks' M4-M5 via pads and
# covers them whole, at the narrowest of the kit's M5 widths that does.
set m5_widths {0.024 0.12 0.216 0.312 0.408 0.504 0.6 0.696 0.792 0.888 0.984}
set reach $::env(TOP_BAND_STRAP_STACKS)
set straps 0
dict for {column rows} $columns {
  lassign $column net_name centre band
  set net [$block findNet $net_name]
  lassign [lindex $bands $band] low high

  # M4-M5 pads of the column, and the V5 cuts left in it
  set cuts {}
  set pads {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box xMin] > $centre || [$box xMax] < $centre} continue
      set via [via_of $box]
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
  # A pad is in the band when its cut was taken out. A cut whose M6 enclosure
  # alone reaches into the band goes too, so at a band edge the pad itself can
  # lie outside the band's heights.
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
    set taken 0
    foreach row $rows {
      if {[lindex $row 1] > $y0 && [lindex $row 0] < $y1} {
        set taken 1
      }
    }
    set middle [expr {($y0 + $y1) / 2}]
    if {$taken && !$full} {
      lappend inside $pad
    } elseif {$full && $middle < $low} {
      lappend below $pad
    } elseif {$full && $middle > $high} {
      lappend above $pad
    }
  }
  if {[llength $inside] != [llength $rows]} {
    error "$net_name column at [um $centre] um has [llength $inside] rows without a V5 cut in the band,\
      but [llength $rows] cuts were taken out there"
  }
  set below [lrange [lsort -integer -decreasing -index 0 $below] 0 [expr {$reach - 1}]]
  set above [lrange [lsort -integer -index 0 $above] 0 [expr {$reach - 1}]]
  if {[llength $below] < $reach || [llength $above] < $reach} {
    error "$net_name column at [um $centre] um has [llength $below] and [llength $above] full stacks\
      below and above the band, not $reach"
  }
  set pads [concat $inside $below $above]

  # The end stacks' M5 fill is taller than their via pads, and the strap must
  # cover it too, or the router sees a non-rectangular M5 shape there.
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
    error "no M5 width covers the pads of the $net_name column at [um $centre] um"
  }
  set track [expr {($pad_x0 + $pad_x1) / 2}]
  set x0 [expr {$track - $width / 2}]
  set x1 [expr {$track + $width / 2}]
  set y0 [tcl::mathfunc::min {*}[lmap pad $pads { lindex $pad 0 }]]
  set y1 [tcl::mathfunc::max {*}[lmap pad $pads { lindex $pad 1 }]]
  odb::dbSBox_create [odb::dbSWire_create $net ROUTED] $m5 $x0 $y0 $x1 $y1 STRIPE
  incr straps
  puts "Band M5 strap: $net_name [um $x0] [um $y0] [um $x1] [um $y1] um, [llength $inside] rows in the band,\
    $reach stacks beyond each edge"
}
puts "Band M5 straps added: $straps"

# NO SUPPLY M6 LEFT IN THE BANDS OUTSIDE THE PARTITIONS
set left 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[on_layer $box $m6] && [band_of [$box yMin] [$box yMax]] >= 0 &&
          ![in_partition [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        incr left
      }
    }
  }
}
if {$left} {
  error "$left supply M6 shapes left in the bands outside the partitions"
}
