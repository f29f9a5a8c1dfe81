# Two SRAM columns west of the centre. The west column holds the completion ring
# and the first deadline bank, pins facing west (R0) towards the port logic on the
# spine edge. The east column holds the other three deadline banks, close behind
# it, pins facing east (MY) towards the scheduler. fakeram pins all lie on the
# macro's left edge, so MY turns them to the east.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set ::core [$block getCoreArea]

set completion {}
set deadline {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 { lappend completion $inst }
    fakeram_256x64 { lappend deadline $inst }
  }
}
set deadline [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $deadline]
if {[llength $completion] != 1 || [llength $deadline] != 4} {
  error "expected one 256x128 and four 256x64 SRAMs, found [llength $completion] and [llength $deadline]"
}

set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set ::row_height [$site getHeight]
proc snap {value step} { expr {int(round(double($value) / $step)) * $step} }

# Port logic strip between the spine edge and the west column.
set strip [expr {round($::env(PORT_LOGIC_STRIP) * $dbu)}]
set halo [expr {int($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set stack_gap $row_height

proc column_height {insts gap} {
  set height 0
  foreach inst $insts { incr height [[$inst getMaster] getHeight] }
  expr {$height + ([llength $insts] - 1) * $gap}
}

# The lowest row at or above y on which the master's M4 pins lie on M4 tracks,
# or the router finds no access to them.
proc on_track {y master} {
  global core row_height
  set grid {}
  foreach track_grid [[ord::get_db_block] getTrackGrids] {
    if {[[$track_grid getTechLayer] getName] eq "M4"} { set grid $track_grid }
  }
  lassign [$grid getGridPatternY 0] origin count step
  set pin_y {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M4"} { set pin_y [expr {([$box yMin] + [$box yMax]) / 2}] }
      }
    }
    if {$pin_y ne ""} break
  }
  if {$pin_y eq ""} { return $y }
  for {set i 0} {$i < $step} {incr i} {
    if {($y + $pin_y - $origin) % $step == 0} { return $y }
    incr y $row_height
  }
  error "no row puts the pins of [$master getName] on M4 tracks"
}

proc place_column {insts x orientation gap y} {
  global core row_height
  set boxes {}
  foreach inst $insts {
    set y [on_track $y [$inst getMaster]]
    $inst setOrient $orientation
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    puts "Placed [$inst getName] ([[$inst getMaster] getName]) at [expr {$x / 1000.0}] [expr {$y / 1000.0}] $orientation"
    if {$y + [[$inst getMaster] getHeight] > [$core yMax]} { error "[$inst getName] reaches past the core" }
    lappend boxes [list $y [expr {$y + [[$inst getMaster] getHeight]}]]
    set y [expr {[$core yMin] + int(ceil(double($y + [[$inst getMaster] getHeight] + $gap - [$core yMin]) / $row_height)) * $row_height}]
  }
  return $boxes
}

set west_x [expr {[$core xMin] + [snap $strip $site_width]}]
set west_width [[[lindex $deadline 0] getMaster] getWidth]
# The columns stand four sites apart: back to back, the M4 obstructions of the
# two columns would be closer than M4's spacing rule.
set east_x [expr {$west_x + [snap $west_width $site_width] + 4 * $site_width}]

# Both columns start on one row, centred on the taller, so that the gap above
# each column's first SRAM lines up into one channel across both columns. The
# wires between the spine-edge logic and the scheduler cross there; with the
# two gaps 2.16 um apart they all jogged up the one M5 track between the
# columns, and the detailed route did not close.
set west [list [lindex $deadline 0] [lindex $completion 0]]
set east [lrange $deadline 1 end]
set tallest [expr {max([column_height $west $stack_gap], [column_height $east $stack_gap])}]
set start [expr {[$core yMin] + [snap [expr {([$core dy] - $tallest) / 2}] $row_height]}]
set west_boxes [place_column $west $west_x R0 $stack_gap $start]
set east_boxes [place_column $east $east_x MY $stack_gap $start]
set channel_low [expr {max([lindex $west_boxes 0 1], [lindex $east_boxes 0 1])}]
set channel_high [expr {min([lindex $west_boxes 1 0], [lindex $east_boxes 1 0])}]
if {$channel_high - $channel_low < $row_height} {
  error "the gaps above the first SRAM of each column do not line up"
}

if {$east_x + $west_width > [$core xMin] + [$core dx] / 2} {
  error "SRAM columns reach past the centre of the core"
}

# Room in front of each pin edge for the SRAMs' hold buffers: a soft blockage
# keeps the global placement out, while repair may still put buffers there.
set room [expr {int($::env(PORT_SRAM_PIN_ROOM) * $dbu)}]
foreach inst [concat $completion $deadline] {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set x1 [expr {[$box xMin] - $halo - $room}]
    set x2 [expr {[$box xMin] - $halo}]
  } else {
    set x1 [expr {[$box xMax] + $halo}]
    set x2 [expr {[$box xMax] + $halo + $room}]
  }
  set blockage [odb::dbBlockage_create $block $x1 [$box yMin] $x2 [$box yMax]]
  $blockage setSoft
}
