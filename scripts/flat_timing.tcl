set level $::env(FLAT_LEVEL)
set out $::env(FLAT_OUT)
file mkdir $out
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FLAT FAIL: $message"
}

proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e20}
}

proc need_file {path} {
  if {![file readable $path] || [file size $path] == 0} {
    puts "FLAT FAIL: missing input $path"
    exit 1
  }
}

# LIBRARIES
foreach lib $::env(FLAT_LIBS) {
  need_file $lib
  read_liberty $lib
}

# NETLISTS
need_file $::env(FLAT_PORT_NETLIST)
read_verilog $::env(FLAT_PORT_NETLIST)
if {$level eq "top"} {
  need_file $::env(FLAT_TOP_NETLIST)
  read_verilog $::env(FLAT_TOP_NETLIST)
  set design tsu_top
  set instances $::env(FLAT_INSTANCES)
} else {
  set design tsu_port
  set instances {{}}
}
link_design $design

if {[llength [get_cells -quiet *]] == 0} {
  puts "FLAT FAIL: link of $design gave no cells"
  exit 1
}
foreach instance $instances {
  if {$instance ne "" && [llength [get_cells -quiet $instance/*]] == 0} {
    fail "link: $instance holds no cells of the partition's netlist"
  }
}

# PARASITICS
proc read_parasitics {} {
  global level instances
  if {$level eq "top"} {
    read_spef $::env(FLAT_TOP_SPEF)
    foreach instance $instances {
      read_spef -path $instance $::env(FLAT_PORT_SPEF)
    }
  } else {
    read_spef $::env(FLAT_PORT_SPEF)
  }
}

if {$level eq "top"} {
  need_file $::env(FLAT_TOP_SPEF)
}
need_file $::env(FLAT_PORT_SPEF)
read_parasitics

# CONSTRAINTS
# The port budgets count from the registers' mean clock arrival, which the
# constraints find once the tree is marked as built.
need_file $::env(FLAT_SDC)
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# The timer passes no clock edge through a clock gate whose test enable is held
# at 1, which would leave every gated register untimed in the shift mode. The
# scan enable's case moves from the port to the scan flops' own enables, which
# selects the same shift paths.
if {$::env(FLAT_MODE) eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set enables {}
  foreach pin [get_pins -hierarchical */SE] {
    if {[string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend enables $pin
    }
  }
  if {![llength $enables]} {
    fail "shift: no scan flop enable found"
  }
  set_case_analysis 1 $enables
  puts "FLAT shift: scan enable held at [llength $enables] scan flops"

  # The constraints time the scan enable against the core clock, and the
  # fabric side's clock gates would then take it as a crossing under the
  # handshake's bound. Sign-off holds it constant in the shift mode, where it
  # is set before the clocks start, so these paths are left out here too.
  if {[llength [get_clocks -quiet clk_fabric]]} {
    set_false_path -from [get_ports scan_en] -to [get_clocks clk_fabric]
  }
}

# The partitions' SRAMs have a typical view only. The top's constraints have
# no macro of their own, so the 10% that the partition's constraints give them
# is added here.
if {$level eq "top"} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_*]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_*]
}

# The loads that the constraints set are timed only once the parasitics are
# read again.
read_parasitics

# Every driver with a load must be annotated. A driver whose net has no load
# (an unused carry of an adder) or a tie cell, which drives a constant, has
# nothing to time.
proc has_load {driver} {
  global level instances
  set pin [get_pins -quiet $driver]
  if {$pin ne ""} {
    if {![llength [get_timing_edges -to $pin]]} { return 0 }
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $driver]
  }
  if {$net eq "" || $net eq "NULL"} { return 0 }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] ne "input"} { return 1 }
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] ne "output"} { return 1 }
  }
  if {$level eq "top"} {
    set name [get_full_name $net]
    foreach instance $instances {
      if {[string first $instance/ $name] == 0
          && [llength [get_pins -quiet $instance/[string range $name [string length $instance/] end]]]} {
        return 1
      }
    }
  }
  return 0
}

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set annotation_file [open $out/annotation.rpt w]
puts $annotation_file $annotation
set section ""
set unannotated 0
set partial 0
set dangling 0
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    set section unannotated
  } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
    set section partial
  } elseif {[regexp {^ (\S+)} $line -> name] && $section ne ""} {
    if {$section eq "partial" && [has_load $name]} {
      puts $annotation_file "partly unannotated with a load: $name"
      incr partial
    } elseif {$section eq "partial"} {
      incr dangling
    } elseif {[has_load $name]} {
      puts $annotation_file "unannotated with a load: $name"
      incr unannotated
    } else {
      incr dangling
    }
  }
}
close $annotation_file
if {$section eq ""} {
  fail "parasitics: the annotation report has no count of drivers"
}
if {$unannotated > 0} {
  fail "parasitics: $unannotated drivers with a load have no parasitics"
}
if {$partial > 0} {
  fail "parasitics: $partial drivers have loads without parasitics"
}

# UNCONSTRAINED ENDPOINTS
with_output_to_variable setup_check { check_setup -verbose -unconstrained_endpoints }
set unconstrained 0
regexp {(\d+) unconstrained endpoints?} $setup_check -> unconstrained
if {$unconstrained > 0} {
  set file [open $out/unconstrained.rpt w]
  puts $file $setup_check
  close $file
  fail "constraints: $unconstrained unconstrained endpoints"
}

# SLACK
set summary [open $out/summary.txt w]
set setup [worst_slack -max]
set hold [worst_slack -min]
puts $summary "parasitics $::env(FLAT_PORT_SPEF)[expr {$level eq "top" ? " $::env(FLAT_TOP_SPEF)" : ""}], drivers of no load or of a constant left unannotated $dangling"
if {[info exists ::env(FLAT_ESTIMATE)] && $::env(FLAT_ESTIMATE) ne ""} {
  puts $summary "estimate top parasitics estimated at $::env(FLAT_ESTIMATE)"
}
puts $summary [format "worst all setup %.1f hold %.1f tns %.1f" $setup $hold [total_negative_slack -max]]
if {![finite $setup] || ![finite $hold]} {
  fail "slack: no timed path"
}

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $out/hold.rpt

proc worst_to {cells delay} {
  set ends [find_timing_paths -to $cells -path_delay $delay -group_path_count 1]
  if {![llength $ends]} { return "-" }
  set worst ""
  foreach end $ends {
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return [format %.1f $worst]
}

if {$level eq "top"} {
  set top_cells [get_cells -quiet -filter "is_hierarchical == 0" *]
  puts $summary "worst top setup [worst_to [concat $top_cells [all_outputs]] max] hold [worst_to [concat $top_cells [all_outputs]] min]"
  foreach instance $instances {
    set cells [get_cells $instance/*]
    puts $summary "worst $instance setup [worst_to $cells max] hold [worst_to $cells min]"
    report_checks -to $cells -path_delay max -format full_clock_expanded -digits 1 >> $out/setup.rpt
    report_checks -to $cells -path_delay min -format full_clock_expanded -digits 1 >> $out/hold.rpt
  }
}

# MEAN CLOCK ARRIVAL
# Taken as the partition's constraints take it: midway between the early and
# late arrival at each rising-edge register, SRAMs left out, averaged over the
# registers of one instance.
proc mean_arrival {clock select} {
  set total 0.0
  set count 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {$select eq "top"} {
      if {[string first / $name] >= 0} continue
    } elseif {$select ne "all" && [string first $select/ $name] != 0} continue
    if {[get_property [get_lib_cells -of_objects $cell] is_memory]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![finite $early] || ![finite $late]} continue
    set total [expr {$total + ($early + $late) / 2.0}]
    incr count
  }
  if {$count == 0} { return "" }
  return [expr {$total / $count}]
}

set means {}
foreach instance $instances {
  set mean [mean_arrival clk_core [expr {$instance eq "" ? "all" : $instance}]]
  if {$mean eq ""} {
    fail "clock: no register of [expr {$instance eq {} ? $design : $instance}] is reached by clk_core"
    set mean 0.0
  }
  dict set means $instance $mean
  puts $summary [format "mean %s %.1f" [expr {$instance eq {} ? $design : $instance}] $mean]
}
# The top's constraints, read flat, count its port budgets from the mean over
# every register of the flat design, which the top's own timing does not see.
if {$level eq "top"} {
  set top_mean [mean_arrival clk_core top]
  if {$top_mean ne ""} { puts $summary [format "mean top %.1f" $top_mean] }
  set all_mean [mean_arrival clk_core all]
  if {$all_mean ne ""} { puts $summary [format "mean all %.1f" $all_mean] }
}

# PORT FIGURES
# Each partition port is measured at the cells on its net inside the
# partition: the loads of an input, the driver of an output. The same pins in
# the partition's own timing turn these figures into budgets.
proc figure {pin property} {
  set value [get_property $pin $property]
  if {[finite $value]} { return $value }
  return ""
}

set ports [open $out/ports.tsv w]
puts $ports [join {instance port direction pin late early required_late required_early slack_late slack_early mean} "\t"]
set measured 0
foreach instance $instances {
  set mean [dict get $means $instance]
  set prefix [expr {$instance eq "" ? "" : "$instance/"}]
  if {$level eq "top"} {
    set port_names [lmap pin [get_pins $instance/*] { string range [get_full_name $pin] [string length $prefix] end }]
  } else {
    set port_names [lmap port [get_ports *] { get_full_name $port }]
  }
  foreach port [lsort -dictionary $port_names] {
    if {$level eq "top"} {
      set direction [get_property [get_pins $prefix$port] direction]
    } else {
      set direction [get_property [get_ports $port] direction]
    }
    set wanted [expr {$direction eq "input" ? "input" : "output"}]
    set net [get_nets -quiet $prefix$port]
    set pins {}
    if {$net ne ""} {
      foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] eq $wanted} { lappend pins $pin }
      }
    }
    if {![llength $pins]} {
      puts $ports [join [list $instance $port $direction - - - - - - - [format %.2f $mean]] "\t"]
      continue
    }
    foreach pin $pins {
      set values {}
      foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall
                        slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
        dict set values $property [figure $pin $property]
      }
      set late {}
      set early {}
      set required_late {}
      set required_early {}
      foreach edge {rise fall} {
        set arrival_late [dict get $values arrival_max_$edge]
        set arrival_early [dict get $values arrival_min_$edge]
        set slack_late [dict get $values slack_max_$edge]
        set slack_early [dict get $values slack_min_$edge]
        if {$arrival_late ne ""} { lappend late $arrival_late }
        if {$arrival_early ne ""} { lappend early $arrival_early }
        if {$arrival_late ne "" && $slack_late ne ""} { lappend required_late [expr {$arrival_late + $slack_late}] }
        if {$arrival_early ne "" && $slack_early ne ""} { lappend required_early [expr {$arrival_early - $slack_early}] }
      }
      set row [list $instance $port $direction [string range [get_full_name $pin] [string length $prefix] end]]
      foreach values [list $late $early $required_late $required_early] function {max min min max} {
        lappend row [expr {[llength $values] ? [format %.2f [tcl::mathfunc::$function {*}$values]] : "-"}]
      }
      foreach property {slack_max slack_min} {
        set value [figure $pin $property]
        lappend row [expr {$value eq "" ? "-" : [format %.2f $value]}]
      }
      lappend row [format %.2f $mean]
      puts $ports [join $row "\t"]
      incr measured
    }
  }
}
close $ports
puts $summary "ports measured $measured"
if {$measured == 0} {
  fail "ports: no partition port was measured"
}

# The partition's constraints as read, for the budgets that they set.
if {$level eq "port"} {
  write_sdc -digits 2 $out/constraints.sdc
}
close $summary

puts [exec cat $out/summary.txt]
if {[llength $failures]} {
  puts "FLAT FAIL: [llength $failures] problems in $out"
  exit 1
}
puts "FLAT DONE: $out"
