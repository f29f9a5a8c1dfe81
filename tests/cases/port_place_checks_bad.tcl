# Feeds each placement check one bad input built from the placed partition, and
# passes only if every check reports it. Run from the project's root in the
# place-and-route shell, after make place-port:
#   <shell> -exit tests/cases/port_place_checks_bad.tcl
set ::env(PORT_SCRIPTS) flow/scripts
source flow/scripts/port_checks.tcl
set work build/port/bad_inputs
file mkdir $work

set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach flavour {LVT SLVT RVT} {
  foreach group {AO_*_SS_nldm_211120.lib.gz INVBUF_*_SS_nldm_220122.lib.gz OA_*_SS_nldm_211120.lib.gz SIMPLE_*_SS_nldm_211120.lib.gz SEQ_*_SS_nldm_220123.lib} {
    lappend libraries $platform/asap7sc7p5t_[string map [list * $flavour] $group]
  }
}
lappend libraries $platform/fakeram_256x64.lib $platform/fakeram_256x128.lib
foreach lib $libraries { read_liberty $lib }
read_db build/port/flow/results/asap7/tsu_port/base/3_place.odb

# A constraint that matches nothing, read in a session of its own with a log.
set sdc [open constraints/tsu_port.sdc]
set text [read $sdc]
close $sdc
set bad_sdc [open $work/matches_nothing.sdc w]
puts $bad_sdc "$text\nset_false_path -to \[get_ports evt_desc_dropped\]"
close $bad_sdc
set session [open $work/read_sdc.tcl w]
puts $session "foreach lib {$libraries} { read_liberty \$lib }"
puts $session "read_db build/port/flow/results/asap7/tsu_port/base/3_place.odb"
puts $session "puts {read_sdc $work/matches_nothing.sdc}"
puts $session "read_sdc $work/matches_nothing.sdc"
close $session
catch {exec [info nameofexecutable] -exit $work/read_sdc.tcl > $work/read_sdc.log 2>@1}

# An output left without its delay: constraints without the servo and event lines.
set lines {}
foreach line [split $text "\n"] {
  if {![regexp {servo_outputs|smp_|evt_} $line]} { lappend lines $line }
}
set unconstrained [open $work/unconstrained.sdc w]
puts $unconstrained [join $lines "\n"]
close $unconstrained
read_sdc $work/unconstrained.sdc

set block [ord::get_db_block]
set found {}

set faults [check_sdc_log $work/read_sdc.log]
puts "constraint matching nothing: [llength $faults] faults; [lindex $faults 0]"
lappend found [llength $faults]

set faults [check_timing_setup]
puts "unconstrained endpoints: [llength $faults] faults; [lindex $faults 0]"
lappend found [llength $faults]

# A macro moved off the site grid.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 10}] $y
    break
  }
}
set faults [check_macros]
puts "illegal macro: [llength $faults] faults; [lindex $faults 0]"
lappend found [llength $faults]

# A standard cell taken off its supply.
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    break
  }
}
set faults [check_supplies]
puts "unconnected supply: [llength $faults] faults; [lindex $faults 0]"
lappend found [llength $faults]

if {0 in $found} { error "a placement check missed its bad input: $found" }
puts "every placement check failed on its bad input"
