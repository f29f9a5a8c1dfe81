# Reserved M6 bands of a routed top: no top M6 metal at a band's height,
# from the die's left edge to its right edge. Reads BAND_DB, with the band
# count and share of TOP_M6_BAND_COUNT and TOP_M6_BAND_SHARE.
read_db $::env(BAND_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m6 [[ord::get_db_tech] findLayer M6]

proc um {value} {
  format %.3f [expr {$value / double($::dbu)}]
}

# BAND HEIGHTS
# Each band is centred at (i + 0.5) / count of a partition's height, with its
# edges snapped half an M6 pitch off the tracks, in every row of partitions.
set rows {}
set height 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend rows [[$inst getBBox] yMin]
    set height [[$inst getMaster] getHeight]
  }
}
set rows [lsort -unique -integer $rows]
if {![llength $rows]} {
  puts "BAND FAULT: no partition in $::env(BAND_DB)"
  exit 1
}
set grid [$block findTrackGrid $m6]
if {$grid eq "NULL"} {
  puts "BAND FAULT: no M6 tracks in $::env(BAND_DB)"
  exit 1
}
lassign [$grid getGridPatternY 0] origin lines step
set count $::env(TOP_M6_BAND_COUNT)
set band_height [expr {$height * $::env(TOP_M6_BAND_SHARE) / $count}]
set bands {}
foreach row $rows {
  for {set i 0} {$i < $count} {incr i} {
    set centre [expr {$row + ($i + 0.5) * $height / $count}]
    set edges {}
    foreach edge [list [expr {$centre - $band_height / 2.0}] [expr {$centre + $band_height / 2.0}]] {
      lappend edges [expr {$origin + round(($edge - $origin) / double($step)) * $step - $step / 2}]
    }
    lappend bands $edges
  }
}
set die [$block getDieArea]
puts "BAND heights: [join [lmap band $bands { format {%s to %s} [um [lindex $band 0]] [um [lindex $band 1]] }] {, }] um,\
  across x [um [$die xMin]] to [um [$die xMax]] um"

# TOP M6 SHAPES
# Each fault is counted by where it lies: over a partition, in a side margin
# (left or right of every partition) or between partitions.
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend columns [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set left_edge [tcl::mathfunc::min {*}[lmap box $columns { lindex $box 0 }]]
set right_edge [tcl::mathfunc::max {*}[lmap box $columns { lindex $box 2 }]]
set places [dict create "side margins" 0 "over partitions" 0 "between partitions" 0]
set faults 0
proc fault {what x0 y0 x1 y1} {
  foreach band $::bands {
    lassign $band low high
    if {$y1 > $low && $y0 < $high && $x1 > [$::die xMin] && $x0 < [$::die xMax]} {
      incr ::faults
      set place "between partitions"
      if {$x1 <= $::left_edge || $x0 >= $::right_edge} {
        set place "side margins"
      }
      foreach box $::columns {
        lassign $box px0 py0 px1 py1
        if {$x1 > $px0 && $x0 < $px1 && $y1 > $py0 && $y0 < $py1} {
          set place "over partitions"
        }
      }
      dict incr ::places $place
      if {$::faults <= 40} {
        puts "BAND FAULT: $what at [um $x0] [um $y0] [um $x1] [um $y1] um, in the band from [um $low] to [um $high] um"
      }
      return
    }
  }
}

# A via's M6 pads, placed where the via's bounding box says
proc via_m6 {via x0 y0} {
  set box [$via getBBox]
  set boxes {}
  foreach via_box [$via getBoxes] {
    if {[$via_box getTechLayer] eq $::m6} {
      lappend boxes [list [expr {$x0 - [$box xMin] + [$via_box xMin]}] [expr {$y0 - [$box yMin] + [$via_box yMin]}] \
        [expr {$x0 - [$box xMin] + [$via_box xMax]}] [expr {$y0 - [$box yMin] + [$via_box yMax]}]]
    }
  }
  return $boxes
}

set shapes 0
foreach net [$block getNets] {
  set name [$net getName]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        foreach via_box [$box getViaBoxes] {
          if {[$via_box getTechLayer] eq $m6} {
            incr shapes
            fault "$name supply via" [$via_box xMin] [$via_box yMin] [$via_box xMax] [$via_box yMax]
          }
        }
      } elseif {[$box getTechLayer] eq $m6} {
        incr shapes
        fault "$name supply wire" [$box xMin] [$box yMin] [$box xMax] [$box yMax]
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
      foreach pad [via_m6 $via [$shape xMin] [$shape yMin]] {
        incr shapes
        fault "$name via [$via getName]" {*}$pad
      }
    } elseif {[$shape getTechLayer] eq $m6} {
      incr shapes
      fault "$name wire" [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $m6} {
        incr shapes
        fault "pin [$bterm getName]" [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}
if {$shapes == 0} {
  puts "BAND FAULT: no top M6 shape read at all in $::env(BAND_DB)"
  exit 1
}
if {$faults} {
  puts "BAND FAULT: by place, [join [lmap {place number} $places { string cat $place " " $number }] {, }]"
  puts "BAND FAULT: $faults top M6 shapes inside the [llength $bands] reserved bands"
  exit 1
}
puts "BAND: [llength $bands] reserved bands free of top M6 across the die ($shapes top M6 shapes read)"
