# Reserved M6 bands as {y_low y_high} pairs in database units, on the M6 track grid.
# PORT_M6_BANDS bands of equal height, centred at (i + 0.5) / count of the die
# height, so that they stand at the same heights in R0 and MY.
proc port_m6_bands {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set height [expr {[$die yMax] - [$die yMin]}]
  set count $::env(PORT_M6_BANDS)
  set band_height [expr {$height * $::env(PORT_M6_BAND_SHARE) / $count}]

  set grid [lindex [$block getTrackGrids] 0]
  foreach track_grid [$block getTrackGrids] {
    if {[[$track_grid getTechLayer] getName] eq "M6"} { set grid $track_grid }
  }
  lassign [$grid getGridPatternY 0] origin line_count step

  set bands {}
  for {set i 0} {$i < $count} {incr i} {
    set centre [expr {[$die yMin] + ($i + 0.5) * $height / $count}]
    set low [expr {$origin + round(($centre - $band_height / 2.0 - $origin) / $step) * $step - $step / 2}]
    set high [expr {$origin + round(($centre + $band_height / 2.0 - $origin) / $step) * $step - $step / 2}]
    lappend bands [list $low $high]
  }
  return $bands
}
