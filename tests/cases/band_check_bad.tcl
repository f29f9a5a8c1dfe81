# A copy of the top's database with two M6 shapes at band heights in the side
# margins: a VSS supply wire in the right margin at the highest band, and a
# wire of a new signal net in the left margin at the lowest band. Reads
# BAND_BAD_IN and writes BAND_BAD_OUT.
read_db $::env(BAND_BAD_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m6 [[ord::get_db_tech] findLayer M6]

# BANDS AND MARGINS
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m6} {
    lappend bands [list [$box yMin] [$box yMax]]
  }
}
set bands [lsort -unique -integer -index 0 $bands]
if {![llength $bands]} {
  error "no M6 routing blockage marks a band in $::env(BAND_BAD_IN)"
}
set left_edge [[$block getDieArea] xMax]
set right_edge 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set left_edge [expr {min($left_edge, [[$inst getBBox] xMin])}]
    set right_edge [expr {max($right_edge, [[$inst getBBox] xMax])}]
  }
}
set die_right [[$block getDieArea] xMax]
set half_width [expr {round(0.036 * $dbu)}]

# SUPPLY WIRE, RIGHT MARGIN, HIGHEST BAND
lassign [lindex $bands end] low high
set middle [expr {($low + $high) / 2}]
set swire [odb::dbSWire_create [$block findNet VSS] ROUTED]
odb::dbSBox_create $swire $m6 [expr {$right_edge + $dbu}] [expr {$middle - $half_width}] \
  [expr {$die_right - $dbu}] [expr {$middle + $half_width}] STRIPE
puts "Added VSS M6 wire at y [expr {$middle / double($dbu)}] um, x [expr {$right_edge / double($dbu) + 1}]\
  to [expr {$die_right / double($dbu) - 1}] um"

# SIGNAL WIRE, LEFT MARGIN, LOWEST BAND
lassign [lindex $bands 0] low high
set middle [expr {($low + $high) / 2}]
set net [odb::dbNet_create $block band_probe]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath $m6 ROUTED
$encoder addPoint $dbu $middle
$encoder addPoint [expr {$left_edge - $dbu}] $middle
$encoder end
puts "Added signal net band_probe on M6 at y [expr {$middle / double($dbu)}] um, x 1 to\
  [expr {$left_edge / double($dbu) - 1}] um"

write_db $::env(BAND_BAD_OUT)
