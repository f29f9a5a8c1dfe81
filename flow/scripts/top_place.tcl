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
# below has buffered test_mode's net across the die. Every setup repair keeps
# its buffers, since it otherwise removes some of the input port buffers, and
# it may still size them: the partition's MAC and descriptor inputs carry up to
# 19 fF of its own wire.
unset_case_analysis [get_ports test_mode]
buffer_ports

# SCAN ENABLE OF THE PARTITIONS
# The partitions' scan enables get a branch of their own from the port's
# buffer, so that the repairs buffer it along the spine apart from the top's
# own scan flops. On the shared net the far pair missed its budget by 50 ps.
# The branch's buffer is kept, since the design repair takes out buffers that
# it did not place.
set branch [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [get_pins u_port*/scan_en] \
  -buffer_name scan_en_partitions -net_name scan_en_partitions]
set_dont_touch $branch
puts "Scan enable branch: [get_full_name $branch]"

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
repair_timing -setup -skip_buffer_removal
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
top_report_timing $out/3_place_timing.rpt
report_design_area

write_db $out/3_place.odb
write_def $out/3_place.def
write_verilog $out/3_place.v
