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

# SIDE MARGINS
# Beside the partitions, the side margins hold the MAC and RX record ports'
# buffers and nothing else: the top's own logic, drawn there by the register
# file's and AHB slave's pull towards the channel, crowded the right margin
# beside the near pair (trial t12b: 120 overflowing global-route cells at x 250
# to 265 um, y 130 to 180 um, and setup -225 ps on the register file's read
# path), where no wire can leave through the closed partition.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set inner_left [$die xMax]
set inner_right [$die xMin]
set margin_bottom [$die yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tsu_port"} {
    continue
  }
  set box [$inst getBBox]
  set inner_left [expr {min($inner_left, [$box xMin])}]
  set inner_right [expr {max($inner_right, [$box xMax])}]
  set margin_bottom [expr {min($margin_bottom, [$box yMin])}]
}
set margins [odb::dbRegion_create $block side_margins]
odb::dbBox_create $margins [$die xMin] $margin_bottom $inner_left [$die yMax]
odb::dbBox_create $margins $inner_right $margin_bottom [$die xMax] [$die yMax]
$margins setRegionType EXCLUSIVE
set margin_group [odb::dbGroup_create $margins side_margins]
set margin_buffers 0
foreach bterm [$block getBTerms] {
  if {![regexp {^(mac|rxrec)[0-9]_} [$bterm getName]]} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne "tsu_port" && [$inst getGroup] eq "NULL"} {
      $margin_group addInst $inst
      incr margin_buffers
    }
  }
}
puts "Side margins: $margin_buffers MAC and RX record port buffers"

# SCAN ENABLE OF THE PARTITIONS
# Each pair's scan enables get a branch of their own from the port's buffer,
# so that the repairs buffer them apart from the top's own scan flops and
# apart from each other. On the shared net the far pair missed its budget by
# 50 ps, and with one branch for all four the near pair's pins hung off
# buffers placed for the far pair (trial t12w2: -188 ps). The branches'
# buffers are kept, since the design repair takes out buffers that it did not
# place.
foreach {pair pins} {near {u_port0/scan_en u_port1/scan_en} far {u_port2/scan_en u_port3/scan_en}} {
  set branch [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [get_pins $pins] \
    -buffer_name scan_en_$pair -net_name scan_en_$pair]
  set_dont_touch $branch
  puts "Scan enable branch: [get_full_name $branch]"
}

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $::env(TOP_PLACE_DENSITY)

# INPUT PORT BUFFERS
# Each input's own buffer goes back to its die pin, where the repairs start
# their chains towards the partitions. The timing-driven placement can pull
# one across the die: desc1_valid's stood at the top end of u_port1, so that
# the wire from the die edge ran past the partition pin and back. The MAC and
# RX record buffers keep to the side margins' region.
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} {
    continue
  }
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] != 1} {
    continue
  }
  set inst [[lindex $loads 0] getInst]
  if {![string match input* [$inst getName]] || [$inst getGroup] ne "NULL"} {
    continue
  }
  set pin [$bterm getBBox]
  set master [$inst getMaster]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  incr moved
}
puts "Input buffers at their pins: $moved"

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
