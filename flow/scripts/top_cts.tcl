set stage_in 3_place
source flow/scripts/top_read.tcl
source flow/scripts/top_reports.tcl
source flow/scripts/top_clock.tcl
set block [ord::get_db_block]

# CLOCK TREE
# One tree a clock. The tree builder balances the partitions' clock pins
# against the top's registers by the latest register in the partition's view;
# the partition pins are delayed further below to balance against its mean.
set_max_transition -clock_path $::env(TOP_CLOCK_SLEW) [all_clocks]
estimate_parasitics -placement

# The clock gates are held where placement put them, beside the logic of their
# enables, while the tree is built. Left free, the tree builder drew the
# servo's sample gate from the hub 115 um up the spine, between the halves of
# its registers in the hub and the channel, and its enable from the far pair,
# which turns in the hub, had to come back up to it.
set held_gates {}
foreach inst [$block getInsts] {
  if {[regexp {^ICG} [[$inst getMaster] getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held_gates $inst
  }
}
clock_tree_synthesis -buf_list $::env(TOP_CLOCK_BUFFERS) -max_slew $::env(TOP_CLOCK_SLEW)
foreach inst $held_gates {
  $inst setPlacementStatus PLACED
}
puts "Clock gates held in place: [llength $held_gates]"

# PORT BUDGETS AGAINST THE BUILT TREE
set ::clock_tree_built 1
read_sdc constraints/tsu_top.sdc
set_propagated_clock [all_clocks]
top_budget_constraints
set_max_transition -clock_path $::env(TOP_CLOCK_SLEW) [all_clocks]
estimate_parasitics -placement
top_report_clock slow $::env(TOP_PORT_LIB_SLOW)

# BALANCE BETWEEN LEVELS
# The tree builder ignores latencies set on pins, so each partition pin gets a
# chain of buffers beside it until the pin's latency plus the partition's mean
# insertion meets the top's registers at the slow corner.
top_balance_partitions 1 placement
detailed_placement
estimate_parasitics -placement
top_report_clock slow $::env(TOP_PORT_LIB_SLOW)
top_report_clock fast $::env(TOP_PORT_LIB_FAST)
report_clock_skew

# REPAIR AFTER THE TREE
# Setup first, then hold at both corners with a margin in hand.
repair_design
repair_timing -setup -skip_buffer_removal
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
top_report_timing $out/4_cts_timing.rpt
top_report_clock slow $::env(TOP_PORT_LIB_SLOW)
top_report_clock fast $::env(TOP_PORT_LIB_FAST)
report_design_area

write_db $out/4_cts.odb
write_def $out/4_cts.def
