# Layers of the edge pins and the layer between them
set ::abstract_layers {M4 M5 M6}

proc abstract_um {value} {
  set text [format %.3f [expr {$value / double($::abstract_dbu)}]]
  regsub {\.?0+$} $text "" text
  if {$text eq "-0"} { set text 0 }
  return $text
}

proc abstract_layer_rects {shapes layer_name} {
  expr {[dict exists $shapes $layer_name] ? [dict get $shapes $layer_name] : {}}
}

proc abstract_set {rects} {
  odb::orSets [lmap rect $rects { odb::newSetFromRect {*}$rect }]
}

proc abstract_rects {set} {
  lmap rect [odb::getRectangles $set] { list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] }
}

# Pin and obstruction rectangles of a LEF file, in database units:
# {pins {name {layer {rect ...} ...} ...} obs {layer {rect ...} ...}}
proc abstract_read_lef {file_name} {
  set file [open $file_name]
  set pins {}
  set obs {}
  set section ""
  set pin ""
  set layer ""
  while {[gets $file line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      PIN { set section pin; set pin [lindex $words 1] }
      OBS { set section obs }
      LAYER { set layer [lindex $words 1] }
      END { if {$section eq "pin" && [lindex $words 1] eq $pin} { set section "" } }
      RECT {
        set rect [lmap value [lrange $words 1 4] { expr {round($value * $::abstract_dbu)} }]
        if {$section eq "pin"} {
          dict update pins $pin shapes { dict lappend shapes $layer $rect }
        } elseif {$section eq "obs"} {
          dict lappend obs $layer $rect
        }
      }
      POLYGON { error "$file_name: polygons are not read ($line)" }
    }
  }
  close $file
  return [dict create pins $pins obs $obs]
}

proc abstract_via_boxes {via layer_name x y} {
  set boxes {}
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getName] ne $layer_name} continue
    lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
      [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
  }
  return $boxes
}

# Metal of the routed partition on one layer, by net name: signal wires and
# vias, supply straps and vias, port pins, and the macros' pins and
# obstructions (under the name "" where no net is tied).
proc abstract_metal {layer_name} {
  set block [ord::get_db_block]
  set metal {}
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    set name [$net getName]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set shapes [odb::dbWireShapeItr]
      $shapes begin $wire
      while {[$shapes next $shape]} {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getVia] }
          set bbox [$via getBBox]
          foreach box [abstract_via_boxes $via $layer_name \
              [expr {[$shape xMin] - [$bbox xMin]}] [expr {[$shape yMin] - [$bbox yMin]}]] {
            dict lappend metal $name $box
          }
        } elseif {[[$shape getTechLayer] getName] eq $layer_name} {
          dict lappend metal $name [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} { set via [$box getBlockVia] }
          foreach via_box [abstract_via_boxes $via $layer_name {*}[$box getViaXY]] {
            dict lappend metal $name $via_box
          }
        } elseif {[[$box getTechLayer] getName] eq $layer_name} {
          dict lappend metal $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $layer_name} continue
        dict lappend metal [[$bterm getNet] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set transform [$inst getTransform]
    set owned {}
    foreach box [$master getObstructions] { lappend owned "" $box }
    foreach mterm [$master getMTerms] {
      set iterm [$inst findITerm [$mterm getName]]
      set name [expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}]
      foreach mpin [$mterm getMPins] { foreach box [$mpin getGeometry] { lappend owned $name $box } }
    }
    foreach {name box} $owned {
      if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer_name} continue
      set rect [odb::Rect]
      $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $transform apply $rect
      dict lappend metal $name [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  return $metal
}

# Faults of the abstract in file_name; an empty list passes. On the pin layers
# every piece of the partition's metal must lie under an obstruction or under a
# pin, each signal pin must be its own net's metal, and no signal pin may touch
# an obstruction.
proc abstract_faults {file_name} {
  set lef [abstract_read_lef $file_name]
  set pins [dict get $lef pins]
  set obs [dict get $lef obs]
  set block [ord::get_db_block]
  set faults {}

  # Metal hidden from the top, and signal pins that touch an obstruction
  foreach layer_name $::abstract_layers {
    set metal [abstract_metal $layer_name]
    set obstructions [abstract_set [abstract_layer_rects $obs $layer_name]]
    set cover {}
    dict for {pin shapes} $pins {
      if {[dict exists $shapes $layer_name]} { lappend cover {*}[dict get $shapes $layer_name] }
    }
    set shown [odb::orSet $obstructions [abstract_set $cover]]
    set hidden [odb::subtractSet [abstract_set [join [dict values $metal]]] $shown]
    foreach rect [abstract_rects $hidden] {
      lappend faults "$layer_name metal at [lmap value $rect { abstract_um $value }] is neither obstruction nor pin"
    }

    dict for {pin shapes} $pins {
      if {$pin in {VDD VSS} || ![dict exists $shapes $layer_name]} continue
      set pin_set [abstract_set [dict get $shapes $layer_name]]
      foreach rect [abstract_rects [odb::andSet [odb::bloatSet $pin_set 1] $obstructions]] {
        lappend faults "$layer_name pin $pin touches an obstruction at [lmap value $rect { abstract_um $value }]"
      }
      set net [[$block findBTerm $pin] getNet]
      set own [abstract_layer_rects $metal [$net getName]]
      foreach rect [abstract_rects [odb::subtractSet $pin_set [abstract_set $own]]] {
        lappend faults "$layer_name pin $pin covers [lmap value $rect { abstract_um $value }], which is not its own metal"
      }
    }
  }

  # Reserved M6 bands free of obstructions
  if {[dict exists $obs M6]} {
    foreach rect [dict get $obs M6] {
      lassign $rect x1 y1 x2 y2
      foreach band [port_m6_bands] {
        lassign $band low high
        if {$y2 > $low && $y1 < $high} {
          lappend faults "M6 obstruction [lmap value $rect { abstract_um $value }] lies in the reserved band [abstract_um $low] to [abstract_um $high]"
        }
      }
    }
  }

  # Supply pins on the M6 straps, and one abstract for R0 and MY
  foreach net {VDD VSS} {
    if {![dict exists $pins $net M6]} { lappend faults "$net has no pin shape on the M6 straps" }
  }
  set file [open $file_name]
  set text [read $file]
  close $file
  if {![regexp {\n\s*SYMMETRY X Y ;} $text]} { lappend faults "no SYMMETRY X Y" }
  return $faults
}

# STAND-ALONE RUN
# port_abstract.tcl sources this file for its procedures. Run alone, it checks
# the abstract PORT_ABSTRACT_CHECK_LEF against the database PORT_DB.
if {[info exists ::env(PORT_ABSTRACT_CHECK_LEF)]} {
  read_db $::env(PORT_DB)
  source $::env(PORT_SCRIPTS)/port_bands.tcl
  set ::abstract_dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set faults [abstract_faults $::env(PORT_ABSTRACT_CHECK_LEF)]
  foreach fault [lrange $faults 0 29] { puts "ABSTRACT FAULT: $fault" }
  if {[llength $faults]} { error "[llength $faults] faults in the abstract $::env(PORT_ABSTRACT_CHECK_LEF)" }
  puts "ABSTRACT CHECK: $::env(PORT_ABSTRACT_CHECK_LEF) passed"
}
