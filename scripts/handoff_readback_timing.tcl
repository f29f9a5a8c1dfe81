set out $::env(READBACK_OUT)
file mkdir $out
set faults 0

proc fault {message} {
  global faults
  incr faults
  puts "READBACK FAULT: $message"
}

proc need_file {path} {
  if {![file readable $path] || [file size $path] == 0} {
    puts "READBACK FAULT: missing input $path"
    exit 1
  }
}

# VIEWS
foreach lef [concat $::env(READBACK_LEFS) $::env(READBACK_PORT_LEF)] {
  need_file $lef
  read_lef $lef
}
foreach lib [concat $::env(READBACK_LIBS) $::env(READBACK_PORT_LIB)] {
  need_file $lib
  read_liberty $lib
}

# NETLIST
need_file $::env(READBACK_NETLIST)
read_verilog $::env(READBACK_NETLIST)
link_design tsu_top

# Every instance with a signal pin must have a timing view. Taps, fill and
# decaps have supply pins only and are not timed.
set block [ord::get_db_block]
set unlinked 0
set physical 0
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set signal_pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { incr signal_pins }
  }
  if {$signal_pins == 0} {
    incr physical
    continue
  }
  set cell [get_cells [$inst getName]]
  set lib_cell [get_property $cell liberty_cell]
  if {$lib_cell eq "" || $lib_cell eq "NULL"} {
    incr unlinked
    if {$unlinked <= 10} { fault "unlinked: [$inst getName] ([$master getName]) has no timing view" }
    continue
  }
  if {[$master getName] eq "tsu_port"} {
    lappend partitions "[$inst getName]:[get_name [$lib_cell liberty_library]]"
  }
}
if {$unlinked > 0} { fault "unlinked: $unlinked instances without a timing view" }
if {[llength $partitions] != 4} { fault "partitions: [llength $partitions] tsu_port instances with a timing view, 4 expected" }

# PARASITICS
need_file $::env(READBACK_SPEF)
read_spef $::env(READBACK_SPEF)

# CONSTRAINTS
# The port budgets count from the registers' mean clock arrival, which the
# constraints find once the tree is marked as built.
need_file $::env(READBACK_SDC)
set ::clock_tree_built 1
read_sdc $::env(READBACK_SDC)
set_propagated_clock [all_clocks]

# The timer passes no clock edge through a clock gate whose test enable is held
# at 1, so in the shift mode the scan enable's case moves from the port to the
# scan flops' own enables, which selects the same shift paths.
if {[string match *_shift.sdc $::env(READBACK_SDC)]} {
  unset_case_analysis [get_ports scan_en]
  set enables {}
  foreach pin [get_pins -hierarchical */SE] {
    if {[string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend enables $pin
    }
  }
  set_case_analysis 1 $enables
  puts "READBACK shift: scan enable held at [llength $enables] scan flops"

  # As in the flat timing, the scan enable's paths to the fabric side's clock
  # gates are left out: sign-off holds it constant in the shift mode, and the
  # constraints would otherwise take them as a crossing.
  if {[llength [get_clocks -quiet clk_fabric]]} {
    set_false_path -from [get_ports scan_en] -to [get_clocks clk_fabric]
  }
}

# The loads and drivers that the constraints set are timed only once the
# parasitics are read again.
read_spef $::env(READBACK_SPEF)

# Every driver whose net has a load must be annotated. A driver of no load
# (an unused adder carry) has nothing to time.
proc has_load {name} {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $name]
  }
  if {$net eq "" || $net eq "NULL"} { return 0 }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] ne "input"} { return 1 }
  }
  foreach load [get_pins -quiet -of_objects $net] {
    if {[get_property $load direction] ne "output"} { return 1 }
  }
  return 0
}

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set file [open $out/annotation.rpt w]
puts $file $annotation
close $file
set section ""
set unannotated 0
set partial 0
set dangling 0
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    set section unannotated
  } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
    set section partial
  } elseif {[regexp {^ +(\S+)} $line -> name] && $section ne ""} {
    if {$section eq "partial"} {
      incr partial
    } elseif {[has_load $name]} {
      incr unannotated
      if {$unannotated <= 10} { fault "unannotated: $name" }
    } else {
      incr dangling
    }
  }
}
if {$section eq ""} { fault "unannotated: the annotation report has no count of drivers" }
if {$unannotated > 0} { fault "unannotated: $unannotated drivers with a load have no parasitics" }
if {$partial > 0} { fault "unannotated: $partial drivers have loads without parasitics" }

# UNCONSTRAINED ENDPOINTS
with_output_to_variable setup_check { check_setup -verbose -unconstrained_endpoints }
set file [open $out/check_setup.rpt w]
puts $file $setup_check
close $file
set unconstrained 0
regexp {There (?:is|are) (\d+) unconstrained endpoints?} $setup_check -> unconstrained
if {$unconstrained > 0} { fault "unconstrained: $unconstrained endpoints" }

# SLACK
set setup [worst_slack -max]
set hold [worst_slack -min]
if {![string is double -strict $setup] || abs($setup) > 1e20 || ![string is double -strict $hold] || abs($hold) > 1e20} {
  fault "slack: no timed path"
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $out/hold.rpt

set summary [open $out/summary.txt w]
puts $summary "partitions [join $partitions { }]"
puts $summary "instances [llength [$block getInsts]], not timed (supply pins only) $physical, unlinked $unlinked"
puts $summary "drivers unannotated $unannotated, partly annotated $partial, driving no load $dangling"
puts $summary "endpoints unconstrained $unconstrained"
puts $summary [format "worst setup %.1f hold %.1f" $setup $hold]
puts $summary "faults $faults"
close $summary
puts "READBACK: [format {setup %.1f hold %.1f ps} $setup $hold], $faults faults"
if {$faults > 0} { exit 1 }
puts "READBACK DONE"
