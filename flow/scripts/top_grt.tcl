set ::clock_tree_built 1
set stage_in 4_cts
source flow/scripts/top_read.tcl
source flow/scripts/top_reports.tcl
source flow/scripts/top_clock.tcl
source flow/scripts/top_congestion.tcl
set_max_transition -clock_path $::env(TOP_CLOCK_SLEW) [all_clocks]

# GLOBAL ROUTE
file delete $out/5_1_congestion.rpt
# Clocks on M4 and up. The partitions' reserved M6 bands are routing
# obstructions from the floorplan on.
source flow/scripts/top_grt_layers.tcl
source flow/scripts/top_far_pair.tcl
global_route -congestion_report_file $out/5_1_congestion.rpt -allow_congestion
write_guides $out/5_1_route.guide
top_report_congestion $out/5_1_route.guide $out/5_1_spine_use.rpt $::env(TOP_DROP_STRIP_WIDTH) $far_pair_names

# BALANCE AND REPAIR ON GLOBAL-ROUTE PARASITICS
# The clock wires come out longer than the tree's estimate, so the chains
# before the partition pins are lengthened and their last buffers sized again. repair_design is not run
# here: on the routed detours it took 2,179 nets for long wires and put
# 17,600 buffers into the spine. The repair's new cells still crowd the
# spine, so the design is routed again in full afterwards.
estimate_parasitics -global_routing
top_report_timing $out/5_1_grt_before_repair.rpt
top_balance_partitions 1 global_routing
repair_timing -setup -skip_buffer_removal
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN)
detailed_placement
global_route -congestion_report_file $out/5_1_congestion.rpt -allow_congestion

# A second round on the new routes, which move the clock latencies.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -skip_buffer_removal
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN)
detailed_placement
# The router keeps the congestion markers of the earlier full route and writes
# them into this route's report when the incremental round clears them, so
# they are removed first: the report then holds only what is left now.
set markers [[ord::get_db_block] findMarkerCategory "Global route"]
if {$markers ne "NULL" && $markers ne ""} {
  odb::dbMarkerCategory_destroy $markers
}
file delete $out/5_1_congestion.rpt
global_route -end_incremental -congestion_report_file $out/5_1_congestion.rpt -allow_congestion

# ANTENNAS
repair_antennas -iterations 3 -ratio_margin 30
check_placement -verbose

# JUDGEMENT BEFORE DETAILED ROUTING
# Overflow or slack below the floor stops the run here.
estimate_parasitics -global_routing
top_report_timing $out/5_1_grt_timing.rpt
top_report_clock slow $::env(TOP_PORT_LIB_SLOW)
top_report_clock fast $::env(TOP_PORT_LIB_FAST)
report_design_area
write_db $out/5_1_grt.odb

# The spine's demand at the hub end on the last route, with the far pair's nets
write_guides $out/5_1_final.guide
set file [open $out/5_1_far_pair_nets.txt w]
puts $file [join $far_pair_names \n]
close $file

set overflow 0
if {[file exists $out/5_1_congestion.rpt]} {
  set overflow [regexp -all {violation type} [read [open $out/5_1_congestion.rpt]]]
}
puts "Overflow: $overflow congested global-route cells"
set floor $::env(TOP_GRT_SLACK_FLOOR)
foreach corner {slow fast} {
  foreach side {max min} {
    if {[worst_slack -corner $corner -$side] < $floor} {
      error "$side slack at $corner is below $floor ps at global route"
    }
  }
}
if {$overflow} {
  error "global route overflows in $overflow cells"
}
top_check_hub_end $out/5_1_final.guide $out/5_1_spine_use_final.rpt $::env(TOP_DROP_STRIP_WIDTH) $far_pair_names
