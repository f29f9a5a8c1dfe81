set ::clock_tree_built 1
set stage_in 5_1_grt
source flow/scripts/top_read.tcl
source flow/scripts/top_reports.tcl
source flow/scripts/top_grt_layers.tcl

# GUIDES
# The global route is made again from the stage's database, as it was left.
pin_access
global_route -congestion_report_file $out/5_2_congestion.rpt

# DETAILED ROUTE
detailed_route -output_drc $out/5_2_route_drc.rpt -bottom_routing_layer $::env(TOP_MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(TOP_MAX_ROUTING_LAYER) -droute_end_iter 30 -drc_report_iter_step 5 -verbose 1

# ANTENNAS
# The kit's LEF has no antenna rules, so the check is kept for a kit that
# has them; each repair costs another detailed route.
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
  repair_antennas
  detailed_route -output_drc $out/5_2_route_drc.rpt -bottom_routing_layer $::env(TOP_MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(TOP_MAX_ROUTING_LAYER) -droute_end_iter 30 -verbose 1
  incr antenna_rounds
}
puts "Antenna repair rounds: $antenna_rounds"

set markers 0
if {[file exists $out/5_2_route_drc.rpt]} {
  set markers [regexp -all {violation type} [read [open $out/5_2_route_drc.rpt]]]
}
puts "Router violations: $markers"

# REPORTS
estimate_parasitics -placement
top_report_timing $out/5_2_route_timing.rpt
write_db $out/5_route.odb
