set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(TOP_BUILD)
set_thread_count $::env(TOP_THREADS)

# DESIGN
read_lef $::env(TOP_TECH_LEF)
foreach lef $::env(TOP_CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(TOP_PORT_LEF)
foreach lib [concat $::env(TOP_LIBS_SLOW) $::env(TOP_PORT_LIB_SLOW)] {
  read_liberty $lib
}
read_db $out/2_floorplan.odb
read_sdc constraints/tsu_top.sdc
source $platform/setRC.tcl
set_dont_use $::env(TOP_DONT_USE)
set_routing_layers -signal $::env(TOP_MIN_ROUTING_LAYER)-$::env(TOP_MAX_ROUTING_LAYER)

# PINS
# Pins are placed again once the cells have a first place, within the same
# edges and spans.
global_placement -skip_io -density $::env(TOP_PLACE_DENSITY)
source flow/scripts/top_pins.tcl

# GLOBAL PLACEMENT
buffer_ports
global_placement -timing_driven -routability_driven -density $::env(TOP_PLACE_DENSITY)

# REPAIR AND DETAILED PLACEMENT
estimate_parasitics -placement
repair_design
detailed_placement
repair_timing -setup
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set report $out/3_place_timing.rpt
report_worst_slack -max -digits 3 > $report
report_tns -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
foreach group {clk_core clk_fabric asynchronous} {
  report_checks -path_delay max -path_group $group -group_path_count 5 -format full_clock_expanded -digits 3 >> $report
}
report_checks -path_delay min -group_path_count 3 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3

write_db $out/3_place.odb
write_def $out/3_place.def
write_verilog $out/3_place.v
