# Abstract LEF of the routed partition, for R0 and MY. The reserved M6 bands stay
# free of obstructions, so that the top can route its buses over the partition,
# and the supply pins are the M6 straps.
read_db $::env(PORT_DB)
source $::env(PORT_SCRIPTS)/port_bands.tcl
source $::env(PORT_SCRIPTS)/port_abstract_check.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set abstract_dbu $dbu

# The band blockages keep the partition's own router out; they are no metal.
set bands [port_m6_bands]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ne "M6"} continue
  foreach band $bands {
    lassign $band low high
    if {[$box yMin] == $low && [$box yMax] == $high} {
      odb::dbObstruction_destroy $obstruction
      break
    }
  }
}

# STOCK ABSTRACT
# Its header, pins and obstructions on the other layers are kept. It is kept
# beside the abstract as an open abstract, which leaves the gaps between the
# partition's shapes open to the top: the abstract check must fail on it.
set stock_lef $::env(PORT_LEF_OUT).open
write_abstract_lef $stock_lef

# PINS AS DRAWN
# Each signal pin is the shape that the pin placement drew at the edge, so
# that the top lands within the drawn depth. The wire of the pin's own net
# that runs on into the partition becomes obstruction: the partition may
# move it, and flat timing joins the levels at the pin.
set pin_shapes [abstract_drawn_pins]

# OBSTRUCTIONS ON THE ROUTING LAYERS
# Each routing layer is closed over the whole outline, less the reserved M6
# bands and the pins. Within the margin round the signal pins the
# partition's metal is given as drawn. The supply straps are reached from M7
# only.
# Every obstruction counts as wire of the layer's least width, as the
# partition's own metal round the pins is, so that the spacing rules of wide
# metal do not keep the top's wires away from the pins and the outline.
set layers [abstract_routing_layers]
set metal [abstract_metal $layers]
set obstructions {}
foreach layer_name $layers {
  set pins_here {}
  set signal_pins {}
  dict for {pin layers_of_pin} $pin_shapes {
    if {![dict exists $layers_of_pin $layer_name]} continue
    lappend pins_here {*}[dict get $layers_of_pin $layer_name]
    if {$pin ni {VDD VSS}} { lappend signal_pins {*}[dict get $layers_of_pin $layer_name] }
  }
  set pin_set [abstract_set $pins_here]
  set metal_set [abstract_set [expr {[dict exists $metal $layer_name] ? [join [dict values [dict get $metal $layer_name]]] : {}}]]
  set closed [odb::subtractSet [abstract_open_outline $layer_name] [abstract_pin_margin $layer_name $signal_pins]]
  set shown [odb::subtractSet [odb::orSet $closed $metal_set] $pin_set]
  set nets [expr {[dict exists $metal $layer_name] ? [dict get $metal $layer_name] : {}}]
  dict set obstructions $layer_name [abstract_rects [odb::subtractSet $shown [abstract_pin_ends $layer_name $pin_shapes $nets]]]
}

# WRITE THE ABSTRACT
# The stock abstract, with the pins' shapes and the routing layers'
# obstructions replaced, and SYMMETRY X Y so that one abstract serves R0 and MY.
proc rect_line {rect} {
  return "        RECT  [join [lmap value $rect { abstract_um $value }]] ;"
}

set file [open $stock_lef]
set lines [split [string trimright [read $file] "\n"] "\n"]
close $file
set text {}
set written {}
set section ""
set pin ""
set layer ""
foreach line $lines {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    PIN { set section pin; set pin [lindex $words 1] }
    OBS {
      set section obs
      lappend text $line
      dict for {layer_name rects} $obstructions {
        set width [abstract_um [[[ord::get_db_tech] findLayer $layer_name] getWidth]]
        lappend text "      LAYER $layer_name DESIGNRULEWIDTH $width ;"
        foreach rect $rects { lappend text [rect_line $rect] }
      }
      continue
    }
    LAYER {
      set layer [lindex $words 1]
      if {$section eq "obs" && [dict exists $obstructions $layer]} continue
    }
    SYMMETRY { continue }
    SIZE {
      lappend text $line "  SYMMETRY X Y ;"
      continue
    }
    END {
      if {$section eq "pin" && [lindex $words 1] eq $pin} { set section "" }
      if {$section eq "obs" && [llength $words] == 1} { set section "" }
    }
    RECT {
      if {$section eq "obs" && [dict exists $obstructions $layer]} continue
      if {$section eq "pin" && [dict exists $pin_shapes $pin $layer]} {
        if {![dict exists $written $pin $layer]} {
          foreach rect [abstract_rects [abstract_set [dict get $pin_shapes $pin $layer]]] {
            lappend text [rect_line $rect]
          }
          dict set written $pin $layer 1
        }
        continue
      }
    }
  }
  lappend text $line
}
set file [open $::env(PORT_LEF_OUT) w]
puts $file [join $text "\n"]
close $file

# CHECKS ON THE WRITTEN ABSTRACT
set faults [abstract_faults $::env(PORT_LEF_OUT)]
foreach fault [lrange $faults 0 29] { puts "ABSTRACT FAULT: $fault" }
if {[llength $faults]} { error "[llength $faults] faults in the abstract" }
set counts [lmap layer_name $layers { llength [dict get $obstructions $layer_name] }]
puts "ABSTRACT: $::env(PORT_LEF_OUT), pins as drawn, $layers closed but for the bands and the margins round the signal pins ($::abstract_pin_clearance um along and beside), obstructions $counts"
