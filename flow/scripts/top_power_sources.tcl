# Feed points of the supply for the sign-off's drop analysis, written as its
# [power] table from the final grid.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A bump stands where an M9 strap of a rail crosses an M8 strap of the same
# rail, one a bump. The sign-off's drop analysis is fed at points along the
# M9 strap under each bump's pad, since one point a bump overstates the drop
# in the thin M9.
set pad_points {}
for {set i 0} {$i < $::env(TOP_BUMP_PAD_POINTS)} {incr i} {
  lappend pad_points [expr {$::env(TOP_BUMP_PAD) * ($i / double($::env(TOP_BUMP_PAD_POINTS) - 1) - 0.5)}]
}
set table [open $::env(TOP_BUILD)/power_sources.toml w]
puts $table "\[power\]"
foreach net {VDD VSS} {
  # M9 straps by their centre line, with the span that each covers
  set m8 {}
  set m9 [dict create]
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [[$wire getTechLayer] getName]
      if {$layer eq "M8"} {
        lappend m8 [expr {([$wire yMin] + [$wire yMax]) / 2.0 / $dbu}]
      } elseif {$layer eq "M9"} {
        dict set m9 [format %.3f [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]] \
          [list [expr {[$wire yMin] / double($dbu)}] [expr {[$wire yMax] / double($dbu)}]]
      }
    }
  }
  set points {}
  foreach x [lsort -real [dict keys $m9]] {
    lassign [dict get $m9 $x] strap_bottom strap_top
    foreach y [lsort -real -unique $m8] {
      foreach offset $pad_points {
        set point_y [expr {$y + $offset}]
        if {$point_y > $strap_bottom + 0.1 && $point_y < $strap_top - 0.1} {
          lappend points [format {["M9", %s, %.3f]} $x $point_y]
        }
      }
    }
  }
  puts $table "sources.$net = \["
  puts $table "  [join $points ",\n  "]"
  puts $table "\]"
  puts "Bumps of $net: [dict size $m9] x [llength [lsort -unique $m8]], [llength $points] feed points"
}
close $table
