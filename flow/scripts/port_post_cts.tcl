source $::env(PORT_SCRIPTS)/port_clock.tcl

# SRAM CLOCK GATES ONE LEVEL ABOVE THE REGISTER LEAVES
# Each gate joins the input net of a register leaf driver, so that it stands
# where a leaf driver stands and the macro's clock pin comes about as late as
# the registers' that talk to it. Only nets at the depth that most leaf
# drivers' inputs have are taken: a leaf driver that hangs higher up the tree
# would clock the macro far ahead of the registers. Of those, the gate takes
# the net whose own driver is nearest, to keep the wire to its clock pin
# short. A leaf whose driver inverts is passed over.
set block [ord::get_db_block]
foreach entry $::port_sram_gates {
  lassign $entry gate_name net_name macro_name pin_name
  set root [$block findNet $net_name]
  if {$root eq "NULL"} { error "clock net $net_name of $gate_name is gone after the tree" }
  set gate [$block findInst $gate_name]
  lassign [$gate getLocation] gate_x gate_y
  set depths [port_net_depths $root]
  set candidates {}
  set depth_count [dict create]
  foreach leaf [port_register_leaf_nets $root] {
    set driver [port_net_driver $leaf]
    if {$driver eq "" || ![port_is_buffer [$driver getMaster]]} continue
    set input_net ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input_net [$iterm getNet] }
    }
    if {$input_net eq "" || ![dict exists $depths [$input_net getName]]} continue
    set depth [dict get $depths [$input_net getName]]
    dict incr depth_count $depth
    lappend candidates [list $input_net $depth [$driver getName]]
  }
  set common_depth [lindex [lsort -stride 2 -index 1 -integer -decreasing $depth_count] 0]
  set best {}
  set best_distance {}
  foreach candidate $candidates {
    lassign $candidate input_net depth leaf_driver
    if {$depth != $common_depth} continue
    set xy [port_driver_xy $input_net]
    if {![llength $xy]} continue
    lassign $xy x y
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $input_net
      set best_distance $distance
      set best_leaf $leaf_driver
    }
  }
  if {$best eq ""} { error "no buffered register leaf of $net_name for $gate_name" }
  [$gate findITerm CLK] connect $best
  puts "SRAM gate $gate_name on net [$best getName] (input of leaf driver $best_leaf, depth $common_depth of\
    [dict get $depth_count $common_depth] leaf driver inputs), its driver [expr {$best_distance / 1000.0}] um away"

  # The gate's clock pin takes 5.8 fF, so the net's driver takes the strongest
  # tree cell to keep the slew.
  set driver [port_net_driver $best]
  set strong [[ord::get_db] findMaster $::env(PORT_SRAM_NET_DRIVER)]
  if {$driver ne "" && [[$driver getMaster] getName] ne [$strong getName]} {
    puts "Driver [$driver getName] of [$best getName] resized from [[$driver getMaster] getName] to [$strong getName]"
    $driver swapMaster $strong
  }
}
detailed_placement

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
source $::env(PORT_SCRIPTS)/port_sram_clock_report.tcl
write_def $::env(RESULTS_DIR)/4_cts.def
