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

# PORT BUFFERS
# The functional constraints hold test_mode at 0, and buffering and repair
# leave a constant net alone, so the case is lifted until the design repair
# below has buffered test_mode's net across the die. The input buffers are
# kept from the setup repair, which otherwise removes some of them.
unset_case_analysis [get_ports test_mode]
buffer_ports
set_dont_touch [get_cells input*]
puts "Input buffers kept: [llength [get_cells input*]]"

# GLOBAL PLACEMENT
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
set_case_analysis 0 [get_ports test_mode]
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
