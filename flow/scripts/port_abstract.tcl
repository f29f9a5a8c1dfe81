# Abstract LEF of the routed partition, for R0 and MY. The reserved M6 bands stay
# free of obstructions, so that the top can route its buses over the partition,
# and the supply pins are the M6 straps.
read_db $::env(PORT_DB)
source $::env(PORT_SCRIPTS)/port_bands.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# The band blockages keep the partition's own router out; they are no metal.
set bands [port_m6_bands]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ne "M6"} continue
  foreach band $bands {
    lassign $band low high
    if {[$box yMin] == $low && [$box yMax] == $high} {
      odb::dbObstruction_destroy $obstruction
      break
    }
  }
}

write_abstract_lef $::env(PORT_LEF_OUT)

# One abstract serves R0 and MY.
set file [open $::env(PORT_LEF_OUT)]
set text [read $file]
close $file
if {![regsub {(\n\s*SYMMETRY)[^;]*;} $text "\\1 X Y ;" text]} {
  regsub {(\n\s*SIZE [^;]*;)} $text "\\1\n  SYMMETRY X Y ;" text
}
set file [open $::env(PORT_LEF_OUT) w]
puts -nonewline $file $text
close $file

# Checks on the written abstract
set faults {}
set section ""
set layer ""
set pin ""
set supply_m6 {VDD 0 VSS 0}
foreach line [split $text "\n"] {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    PIN { set section pin; set pin [lindex $words 1] }
    OBS { set section obs }
    LAYER { set layer [lindex $words 1] }
    END { if {[lindex $words 1] eq $pin} { set section "" } }
    RECT {
      lassign [lrange $words 1 4] x1 y1 x2 y2
      if {$layer eq "M6" && $section eq "obs"} {
        foreach band $bands {
          lassign $band low high
          if {$y2 * $dbu > $low && $y1 * $dbu < $high} {
            lappend faults "M6 obstruction $x1 $y1 $x2 $y2 lies in the reserved band [expr {$low / double($dbu)}] to [expr {$high / double($dbu)}]"
          }
        }
      }
      if {$section eq "pin" && $pin in {VDD VSS} && $layer eq "M6"} { dict incr supply_m6 $pin }
    }
  }
}
dict for {net count} $supply_m6 {
  if {!$count} { lappend faults "$net has no pin shape on the M6 straps" }
}
if {![regexp {SYMMETRY X Y} $text]} { lappend faults "no SYMMETRY X Y" }
foreach fault [lrange $faults 0 19] { puts "ABSTRACT FAULT: $fault" }
if {[llength $faults]} { error "[llength $faults] faults in the abstract" }
puts "ABSTRACT: $::env(PORT_LEF_OUT), supply pin shapes on M6 [dict get $supply_m6 VDD] VDD and [dict get $supply_m6 VSS] VSS, bands free of obstructions"
