set stage_in 2_floorplan
source flow/scripts/top_read.tcl
source flow/scripts/top_reports.tcl

# PINS
# Pins are placed again once the cells have a first place, within the same
# edges and spans.
global_placement -skip_io -density $::env(TOP_PLACE_DENSITY)
source flow/scripts/top_pins.tcl

# SCAN CHAINS
source flow/scripts/top_scan_stitch.tcl

# GLOBAL PLACEMENT
buffer_ports
global_placement -timing_driven -routability_driven -density $::env(TOP_PLACE_DENSITY)

# REPAIR AND DETAILED PLACEMENT
# The repeater islands in the spine are opened for the repairs' buffers.
set islands 0
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
  incr islands
}
puts "Spine repeater islands opened: $islands"
estimate_parasitics -placement
repair_design
detailed_placement
repair_timing -setup
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
top_report_timing $out/3_place_timing.rpt
report_design_area

write_db $out/3_place.odb
write_def $out/3_place.def
write_verilog $out/3_place.v
