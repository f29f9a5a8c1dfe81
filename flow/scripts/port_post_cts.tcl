source $::env(PORT_SCRIPTS)/port_clock.tcl

# SRAM CLOCK PINS ON THE REGISTER TREE
set block [ord::get_db_block]
foreach entry $::port_sram_clocks {
  lassign $entry inst_name pin_name net_name
  set root [$block findNet $net_name]
  if {$root eq "NULL"} { error "clock net $net_name of $inst_name is gone after the tree" }
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best {}
  set best_distance {}
  foreach leaf [port_register_leaf_nets $root] {
    set driver [port_driver_xy $leaf]
    if {![llength $driver]} continue
    lassign $driver x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "no register leaf of $net_name for $inst_name" }
  $iterm connect $best
  puts "Clock pin $inst_name/$pin_name on leaf net [$best getName], driver [expr {$best_distance / 1000.0}] um away"

  # An SRAM clock pin loads a leaf about as much as its registers together, so
  # the leaf's driver takes the strongest tree cell to keep the slew.
  foreach driver_pin [$best getITerms] {
    if {![$driver_pin isOutputSignal]} continue
    set driver [$driver_pin getInst]
    set strong [[ord::get_db] findMaster $::env(PORT_SRAM_LEAF_CELL)]
    if {[[$driver getMaster] getName] ne [$strong getName]} {
      puts "Leaf driver [$driver getName] resized from [[$driver getMaster] getName] to [$strong getName]"
      $driver swapMaster $strong
    }
  }
}

# PORT BUDGETS AGAINST THE BUILT TREE
# The flow's copy of the SDC has lost the sourced helpers, so the project's own
# SDC is read again now that the tree exists.
set ::clock_tree_built 1
source $::env(PORT_SDC_FILE)
set_propagated_clock [all_clocks]
set_max_transition -clock_path $::env(PORT_CLOCK_SLEW) [all_clocks]
estimate_parasitics -placement

report_clock_skew

# REPAIR AFTER THE TREE
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
write_def $::env(RESULTS_DIR)/4_cts.def
