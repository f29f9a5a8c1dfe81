# Feed points of the supply for the sign-off's drop analysis, written as its
# [power] table from the final grid.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The floorplan wrote each bump's rail and centre. The sign-off's drop
# analysis is fed at points along the rail's M9 strap under each bump's pad,
# since one point a bump overstates the drop in the thin M9.
set pad_half [expr {$::env(TOP_BUMP_PAD) / 2.0}]
set pad_points {}
for {set i 0} {$i < $::env(TOP_BUMP_PAD_POINTS)} {incr i} {
  lappend pad_points [expr {$::env(TOP_BUMP_PAD) * ($i / double($::env(TOP_BUMP_PAD_POINTS) - 1) - 0.5)}]
}
set bumps [dict create VDD {} VSS {}]
set file [open $::env(TOP_BUILD)/bumps.txt]
while {[gets $file line] >= 0} {
  lassign $line net x y
  dict lappend bumps $net [list $x $y]
}
close $file

set table [open $::env(TOP_BUILD)/power_sources.toml w]
puts $table "\[power\]"
foreach net {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend straps [list [expr {[$wire xMin] / double($dbu)}] [expr {[$wire xMax] / double($dbu)}] \
        [expr {[$wire yMin] / double($dbu)}] [expr {[$wire yMax] / double($dbu)}]]
    }
  }
  set points {}
  foreach bump [dict get $bumps $net] {
    lassign $bump bump_x bump_y
    set fed 0
    foreach strap $straps {
      lassign $strap left right bottom top
      if {$left > $bump_x || $right < $bump_x} {
        continue
      }
      set x [expr {($left + $right) / 2.0}]
      foreach offset $pad_points {
        set y [expr {$bump_y + $offset}]
        if {$y > $bottom + 0.1 && $y < $top - 0.1} {
          lappend points [format {["M9", %.3f, %.3f]} $x $y]
          incr fed
        }
      }
    }
    if {$fed == 0} {
      error "no M9 strap of $net under the bump at ($bump_x, $bump_y)"
    }
  }
  puts $table "sources.$net = \["
  puts $table "  [join $points ",\n  "]"
  puts $table "\]"
  puts "Bumps of $net: [llength [dict get $bumps $net]] bumps, [llength $points] feed points"
}
close $table
