# Picture of the left side margin at the lowest band of the top, with the
# supply wiring that ECO 2 changes: openroad -exit flow/scripts/eco2_image.tcl,
# with IMAGE_DEF and IMAGE_PNG in the environment.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $::env(IMAGE_PORT_LEF)
read_def $::env(IMAGE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Area: the die's left edge to just inside the lowest left partition, round
# the lower edge of its lowest band
set partition ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {$partition eq "" || [$box xMin] < [[$partition getBBox] xMin] ||
      ([$box xMin] == [[$partition getBBox] xMin] && [$box yMin] < [[$partition getBBox] yMin])} {
    set partition $inst
  }
}
set box [$partition getBBox]
set band ""
foreach obstruction [$block getObstructions] {
  set obstruction_box [$obstruction getBBox]
  if {[[$obstruction_box getTechLayer] getName] ne "M6" || [$obstruction_box yMin] < [$box yMin]} continue
  if {$band eq "" || [$obstruction_box yMin] < $band} {
    set band [$obstruction_box yMin]
  }
}
set x0 [expr {[[$block getDieArea] xMin] / double($dbu)}]
set x1 [expr {[$box xMin] / double($dbu) + 2.0}]
set y0 [expr {$band / double($dbu) - 2.5}]
set y1 [expr {$band / double($dbu) + 3.5}]

# Only the supply wiring is drawn: cells, fill and signal wires would hide it.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    odb::dbInst_destroy $inst
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
# M7 to M9 straps would cover the stacks: M2 rails, M5 and M6 are drawn.
set hidden {}
foreach layer {M1 V1 V2 M3 V3 M4 V4 V6 M7 V7 M8 V8 M9 V9 Pad} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -area [list $x0 $y0 $x1 $y1] -width 900 {*}$hidden -display_option {Blockages/Routing false} \
  [file normalize $::env(IMAGE_PNG)]
puts "ECO IMAGE: left margin at the band from [format %.3f [expr {$band / double($dbu)}]] um, area $x0 $y0 $x1 $y1 um"
