# Picture of the ECO's new cells in the routed partition: openroad -exit
# flow/scripts/eco_image.tcl, with IMAGE_DEF, IMAGE_PNG, IMAGE_CELLS (a glob of
# the new cells' names) and IMAGE_MARGIN (um round them) in the environment.
# The DEF is changed in this session only.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(IMAGE_DEF)

# Area round the new cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells [get_cells $::env(IMAGE_CELLS)]
if {[llength $cells] == 0} {
  puts "ECO IMAGE: no cell matches $::env(IMAGE_CELLS)"
  exit 1
}
set boxes [lmap cell $cells {[sta::sta_to_db_inst $cell] getBBox}]
set margin [expr {$::env(IMAGE_MARGIN) * $dbu}]
set x0 [expr {([tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] - $margin) / double($dbu)}]
set y0 [expr {([tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] - $margin) / double($dbu)}]
set x1 [expr {([tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] + $margin) / double($dbu)}]
set y1 [expr {([tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] + $margin) / double($dbu)}]
# Only the new cells and their wires are drawn: the others, fill and the
# wires of other nets would hide them. The SRAMs stay as landmarks.
set keep [dict create]
foreach cell $cells {
  dict set keep [[sta::sta_to_db_inst $cell] getName] 1
}
foreach inst [$block getInsts] {
  if {![dict exists $keep [$inst getName]] && ![[$inst getMaster] isBlock]} {
    odb::dbInst_destroy $inst
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] == 0 && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
save_image -area [list $x0 $y0 $x1 $y1] -width 900 -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} [file normalize $::env(IMAGE_PNG)]
puts "ECO IMAGE: [llength $cells] cells in $x0 $y0 $x1 $y1 um"
