# SRAM CLOCKS AFTER THE TREE
# For each SRAM: its clock pin's insertion against the registers that talk to
# it, the enable's setup at its gate at the slow corner, and the hold of its
# inputs at the fast corner, in the flow's time unit (ps). Each line starts
# with SRAM CLOCK for the record.
proc port_clock_delays {report} {
  regexp -all -inline -line {^\s*([-0-9.]+)\s+[-0-9.]+\s+clock network delay \(propagated\)} $report
}

foreach entry $::port_sram_gates {
  lassign $entry gate_name net_name macro_name pin_name
  set macro_pins [get_pins $macro_name/*_in*]

  with_output_to_variable read_report {
    report_checks -path_delay max -corner slow -from [get_pins $macro_name/$pin_name] -digits 4
  }
  with_output_to_variable input_report {
    report_checks -path_delay max -corner slow -to $macro_pins -digits 4
  }
  with_output_to_variable enable_report {
    report_checks -path_delay max -corner slow -to [get_pins $gate_name/ENA] -digits 4
  }
  with_output_to_variable hold_report {
    report_checks -path_delay min -corner fast -to $macro_pins -digits 4
  }
  puts $read_report
  puts $input_report
  puts $enable_report
  puts $hold_report

  # launch and capture clock insertion (ns) of each path, and its slack
  set read_clocks [lmap {all value} [port_clock_delays $read_report] { set value }]
  set input_clocks [lmap {all value} [port_clock_delays $input_report] { set value }]
  set enable_clocks [lmap {all value} [port_clock_delays $enable_report] { set value }]
  regexp {([-0-9.]+)\s+slack} $read_report all read_slack
  regexp {([-0-9.]+)\s+slack} $input_report all input_slack
  regexp {([-0-9.]+)\s+slack} $enable_report all enable_slack
  regexp {([-0-9.]+)\s+slack} $hold_report all hold_slack
  puts [format "SRAM CLOCK %s: insertion %s at the macro; %s at the register that its worst read path ends on, %s at\
    the register that starts its worst input path; setup slack %s reading out and %s at its inputs (slow)" \
    $macro_name [lindex $read_clocks 0] [lindex $read_clocks 1] [lindex $input_clocks 0] $read_slack $input_slack]
  puts [format "SRAM CLOCK %s: gate %s, clock %s at the gate, enable setup slack %s (slow); input hold slack %s (fast)" \
    $macro_name $gate_name [lindex $enable_clocks 1] $enable_slack $hold_slack]
}
