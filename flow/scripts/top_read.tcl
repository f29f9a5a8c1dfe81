# Reads the kit's views and the partition's views at its port budgets, at both
# corners, and a stage's database. The caller sets stage_in to the stage that
# it starts from.
set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(TOP_BUILD)
set_thread_count $::env(TOP_THREADS)

# VIEWS
read_lef $::env(TOP_TECH_LEF)
foreach lef $::env(TOP_CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(TOP_PORT_LEF)
define_corners slow fast
foreach lib [concat $::env(TOP_LIBS_SLOW) $::env(TOP_PORT_BUDGET_SLOW)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(TOP_LIBS_FAST) $::env(TOP_PORT_BUDGET_FAST)] {
  read_liberty -corner fast $lib
}

# DESIGN
# After the tree the port budgets count from the registers' mean clock
# arrival, which the constraints find once ::clock_tree_built is set.
read_db $out/$stage_in.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
read_sdc constraints/tsu_top.sdc
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
source flow/scripts/top_budget_ports.tcl
top_budget_constraints
set_dont_use $::env(TOP_DONT_USE)
set_routing_layers -signal $::env(TOP_MIN_ROUTING_LAYER)-$::env(TOP_MAX_ROUTING_LAYER)

# Settings of the place-and-route tool's own, kept with the tools
if {$::env(PNR_TOP_SETTINGS) ne ""} {
  source $::env(PNR_TOP_SETTINGS)
}
