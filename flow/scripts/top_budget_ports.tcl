# The partition's views at its budgets count from the mean clock arrival at the
# partition's registers, as flat timing does. The top's own ports count from the
# reference register that the top alone picks, which stood from 46 ps ahead to
# 47 ps behind the partitions' registers at the slow corner. So that the repairs
# judge the partition's share on the same footing, the delays of the ports that
# serve one partition count here from that partition's registers. Sign-off
# times these ports from the top's reference against the partition's own
# views, whose hold checks at these pins ask 40 to 70 ps less than the least
# budgets.
# Before the tree, the timer already takes ideal clocks to the partition's
# registers rather than its pin, and nothing is changed.
proc top_budget_constraints {} {
  if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    return
  }
  source $::env(TOP_PORT_BUDGET_PORTS)
  set moved 0
  foreach port [get_ports -quiet {mac* rxrec* desc* cmpl*}] {
    set name [get_full_name $port]
    if {![regexp {^[a-z]+(\d)_} $name -> index]} {
      continue
    }
    set direction [get_property $port direction]
    set latest ""
    foreach {pattern kind least_value latest_value} $top_budget_port_delays {
      if {$kind eq $direction && [string match $pattern $name]} {
        set least $least_value
        set latest $latest_value
      }
    }
    if {$latest eq ""} {
      error "no delay for the port $name"
    }
    set reference [get_pins u_port$index/clk_core]
    if {$direction eq "input"} {
      unset_input_delay -clock clk_core $port
      set_input_delay -max [expr {$latest + $top_budget_insertion}] -clock clk_core -reference_pin $reference $port
      set_input_delay -min [expr {$least + $top_budget_hold_insertion}] -clock clk_core -reference_pin $reference $port
    } else {
      unset_output_delay -clock clk_core $port
      set_output_delay -max [expr {$latest - $top_budget_insertion}] -clock clk_core -reference_pin $reference $port
      set_output_delay -min [expr {$least - $top_budget_hold_insertion}] -clock clk_core -reference_pin $reference $port
    }
    incr moved
  }
  puts "Budget constraints: $moved port delays against their partition's registers"
}
