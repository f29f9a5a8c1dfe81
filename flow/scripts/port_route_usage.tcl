# Wire use per routing layer over the whole core and over the SRAM columns with a
# margin round them, as a share of the tracks there. Run on a routed database:
# the place-and-route tool (PNR_EXE) -exit with USAGE_DB, USAGE_OUT and PORT_SCRIPTS in the environment.
# Fails where a signal wire on M6 enters a reserved band.
read_db $::env(USAGE_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set margin [expr {5 * $dbu}]

# SRAM columns
set x1 {}; set y1 {}; set x2 {}; set y2 {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {$x1 eq "" || [$box xMin] < $x1} { set x1 [$box xMin] }
  if {$y1 eq "" || [$box yMin] < $y1} { set y1 [$box yMin] }
  if {$x2 eq "" || [$box xMax] > $x2} { set x2 [$box xMax] }
  if {$y2 eq "" || [$box yMax] > $y2} { set y2 [$box yMax] }
}
set sram [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
set core [$block getCoreArea]
set whole [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

proc overlap {a1 a2 b1 b2} { expr {max(0, min($a2, $b2) - max($a1, $b1))} }

source $::env(PORT_SCRIPTS)/port_bands.tcl
set bands [port_m6_bands]
set in_bands 0

set length [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} continue
    set layer [[$shape getTechLayer] getName]
    set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    set horizontal [expr {[$shape getDX] >= [$shape getDY]}]
    if {$layer eq "M6"} {
      foreach band $bands {
        lassign $band low high
        if {[$shape yMax] > $low && [$shape yMin] < $high} { incr in_bands }
      }
    }
    foreach {name area} [list whole $whole sram $sram] {
      lassign $area ax1 ay1 ax2 ay2
      lassign $box bx1 by1 bx2 by2
      if {$horizontal} {
        if {$by1 >= $ay2 || $by2 <= $ay1} continue
        set inside [overlap $bx1 $bx2 $ax1 $ax2]
      } else {
        if {$bx1 >= $ax2 || $bx2 <= $ax1} continue
        set inside [overlap $by1 $by2 $ay1 $ay2]
      }
      dict incr length $name,$layer $inside
    }
  }
}

set out [open $::env(USAGE_OUT) w]
puts $out [format "%-6s %12s %8s %12s %8s" layer core_um core_pct sram_um sram_pct]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  set tech_layer [$tech findLayer $layer]
  set pitch [$tech_layer getPitch]
  set vertical [expr {[$tech_layer getDirection] eq "VERTICAL"}]
  set row [list $layer]
  foreach name {whole sram} area [list $whole $sram] {
    lassign $area ax1 ay1 ax2 ay2
    set tracks [expr {($vertical ? ($ax2 - $ax1) : ($ay2 - $ay1)) / double($pitch)}]
    set capacity [expr {$tracks * ($vertical ? ($ay2 - $ay1) : ($ax2 - $ax1))}]
    set used [expr {[dict exists $length $name,$layer] ? [dict get $length $name,$layer] : 0}]
    lappend row [expr {$used / double($dbu)}] [expr {100.0 * $used / $capacity}]
  }
  puts $out [format "%-6s %12.0f %8.1f %12.0f %8.1f" {*}$row]
}
puts $out "SRAM columns with 5 um margin: [lmap v $sram { expr {$v / double($dbu)} }] um"
puts $out "M6 signal shapes inside the reserved bands: $in_bands"
close $out
puts [exec cat $::env(USAGE_OUT)]
if {$in_bands} { error "$in_bands M6 signal shapes inside the reserved bands" }
