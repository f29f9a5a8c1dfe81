# Round each signal pin the partition's metal is shown as drawn out to this
# distance (um), along the pin and beside it. The router keeps the spacing of
# wide metal (72 nm on M4 and M6) between a wire or via on the pin and any
# obstruction wider than one wire: with 60 nm beside the M6 pins it could not
# land on them (run t12z). The margin leaves the track on either side of a pin
# open, and the router runs wires on it inside the partition: closing those
# tracks, by a narrower margin (t12z2) or by obstructions of one wire's width
# on them (t12z3), left 2,000 to 40,000 router violations that did not clear.
set ::abstract_pin_clearance {M4 {0.08 0.08} M6 {0.08 0.08}}

# The margin round a set of pin rectangles on one layer, as a set; with
# only_along, the margin beyond the pins' ends alone
proc abstract_pin_margin {layer_name rects {only_along 0}} {
  lassign {0.08 0.048} along beside
  if {[dict exists $::abstract_pin_clearance $layer_name]} {
    lassign [dict get $::abstract_pin_clearance $layer_name] along beside
  }
  if {$only_along} { set beside 0 }
  set along [expr {round($along * $::abstract_dbu)}]
  set beside [expr {round($beside * $::abstract_dbu)}]
  set grown {}
  foreach rect $rects {
    lassign $rect x1 y1 x2 y2
    if {$x2 - $x1 >= $y2 - $y1} {
      lappend grown [list [expr {$x1 - $along}] [expr {$y1 - $beside}] [expr {$x2 + $along}] [expr {$y2 + $beside}]]
    } else {
      lappend grown [list [expr {$x1 - $beside}] [expr {$y1 - $along}] [expr {$x2 + $beside}] [expr {$y2 + $along}]]
    }
  }
  return [abstract_set $grown]
}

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

# Routing layers from M1 up to the highest one that carries a pin or a
# special wire of the partition
proc abstract_routing_layers {} {
  set block [ord::get_db_block]
  set top_level 0
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set top_level [expr {max($top_level, [[$box getTechLayer] getRoutingLevel])}]
      }
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} { set top_level [expr {max($top_level, [[$box getTechLayer] getRoutingLevel])}] }
      }
    }
  }
  set names {}
  foreach layer [[ord::get_db_tech] getLayers] {
    set level [$layer getRoutingLevel]
    if {[$layer getType] eq "ROUTING" && $level >= 1 && $level <= $top_level} { lappend names [$layer getName] }
  }
  return $names
}

# Pin shapes as the pin placement drew them: {name {layer {rect ...} ...} ...}
proc abstract_drawn_pins {} {
  set pins {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        dict update pins $name shapes { dict lappend shapes [[$box getTechLayer] getName] $rect }
      }
    }
  }
  return $pins
}

# Outline of the partition on one layer, less the reserved bands on M6
proc abstract_open_outline {layer_name} {
  set die [[ord::get_db_block] getDieArea]
  set outline [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  if {$layer_name eq "M6"} {
    foreach band [port_m6_bands] {
      lassign $band low high
      set outline [odb::subtractSet $outline [odb::newSetFromRect [$die xMin] $low [$die xMax] $high]]
    }
  }
  return $outline
}

# The signal pins' own metal beyond each pin's ends, within the margin and on
# the pin's own track: the end of the partition's wire at each pin, left out of
# the abstract. Shown as an obstruction it would stand in the end-of-line
# keep-out of the top's wire on the pin, and no other net's wire fits there.
# The pin's own metal beside it stays an obstruction: left out, the top's
# router ran other nets over it (run release-3a: 21 shorts at sign-off's LVS).
proc abstract_pin_ends {layer_name pins nets} {
  set block [ord::get_db_block]
  set ends {}
  dict for {pin shapes} $pins {
    if {$pin in {VDD VSS} || ![dict exists $shapes $layer_name]} continue
    set pin_set [abstract_set [dict get $shapes $layer_name]]
    set net_name [[[$block findBTerm $pin] getNet] getName]
    set own [abstract_set [abstract_layer_rects $nets $net_name]]
    set near [odb::subtractSet [odb::andSet $own [abstract_pin_margin $layer_name [dict get $shapes $layer_name] 1]] $pin_set]
    lappend ends {*}[abstract_rects $near]
  }
  return [abstract_set $ends]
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

proc abstract_via_boxes {via layer_names x y} {
  set boxes {}
  foreach box [$via getBoxes] {
    set layer_name [[$box getTechLayer] getName]
    if {$layer_name ni $layer_names} continue
    lappend boxes $layer_name [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
      [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
  }
  return $boxes
}

# Metal of the routed partition on the given layers, by layer and net name:
# signal wires and vias, supply straps and vias, port pins, and the macros'
# pins and obstructions (under the name "" where no net is tied).
# {layer {net {rect ...} ...} ...}
proc abstract_metal {layer_names} {
  set block [ord::get_db_block]
  array set metal {}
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
          foreach {layer_name box} [abstract_via_boxes $via $layer_names \
              [expr {[$shape xMin] - [$bbox xMin]}] [expr {[$shape yMin] - [$bbox yMin]}]] {
            dict lappend metal($layer_name) $name $box
          }
        } else {
          set layer_name [[$shape getTechLayer] getName]
          if {$layer_name ni $layer_names} continue
          dict lappend metal($layer_name) $name [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} { set via [$box getBlockVia] }
          foreach {layer_name via_box} [abstract_via_boxes $via $layer_names {*}[$box getViaXY]] {
            dict lappend metal($layer_name) $name $via_box
          }
        } else {
          set layer_name [[$box getTechLayer] getName]
          if {$layer_name ni $layer_names} continue
          dict lappend metal($layer_name) $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer_name [[$box getTechLayer] getName]
        if {$layer_name ni $layer_names} continue
        dict lappend metal($layer_name) [[$bterm getNet] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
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
      if {[$box getTechLayer] eq "NULL"} continue
      set layer_name [[$box getTechLayer] getName]
      if {$layer_name ni $layer_names} continue
      set rect [odb::Rect]
      $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $transform apply $rect
      dict lappend metal($layer_name) $name [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  return [array get metal]
}

# Faults of the abstract in file_name; an empty list passes. On every routing
# layer of the partition:
# - every piece of its metal lies under an obstruction or under a pin, but for
#   the signal pins' own wire ends within the clearance;
# - each signal pin is exactly its drawn shape, and its own net's metal;
# - no signal pin touches an obstruction;
# - no area outside the reserved M6 bands and the signal pins' clearance is
#   left open.
proc abstract_faults {file_name} {
  set lef [abstract_read_lef $file_name]
  set pins [dict get $lef pins]
  set obs [dict get $lef obs]
  set block [ord::get_db_block]
  set layers [abstract_routing_layers]
  set metal [abstract_metal $layers]
  set drawn [abstract_drawn_pins]
  set faults {}

  foreach layer_name $layers {
    set nets [expr {[dict exists $metal $layer_name] ? [dict get $metal $layer_name] : {}}]
    set obstructions [abstract_set [abstract_layer_rects $obs $layer_name]]
    set cover {}
    set signal_cover {}
    dict for {pin shapes} $pins {
      if {![dict exists $shapes $layer_name]} continue
      lappend cover {*}[dict get $shapes $layer_name]
      if {$pin ni {VDD VSS}} { lappend signal_cover {*}[dict get $shapes $layer_name] }
    }
    set shown [odb::orSet $obstructions [abstract_set $cover]]

    # Metal hidden from the top, but for the wire ends at the signal pins
    set hidden [odb::subtractSet [abstract_set [join [dict values $nets]]] $shown]
    set hidden [odb::subtractSet $hidden [abstract_pin_ends $layer_name $drawn $nets]]
    foreach rect [abstract_rects $hidden] {
      lappend faults "$layer_name metal at [lmap value $rect { abstract_um $value }] is neither obstruction nor pin"
    }

    # Area open to the top's wires away from the pins
    set open [odb::subtractSet [abstract_open_outline $layer_name] $shown]
    set open [odb::subtractSet $open [abstract_pin_margin $layer_name $signal_cover]]
    foreach rect [abstract_rects $open] {
      lappend faults "$layer_name area [lmap value $rect { abstract_um $value }] inside the partition is open to the top"
    }

    # Signal pins as drawn, on their own metal, clear of other obstructions
    dict for {pin shapes} $pins {
      if {$pin in {VDD VSS} || ![dict exists $shapes $layer_name]} continue
      set pin_set [abstract_set [dict get $shapes $layer_name]]
      set drawn_set [abstract_set [expr {[dict exists $drawn $pin $layer_name] ? [dict get $drawn $pin $layer_name] : {}}]]
      foreach rect [abstract_rects [odb::orSet [odb::subtractSet $pin_set $drawn_set] [odb::subtractSet $drawn_set $pin_set]]] {
        lappend faults "$layer_name pin $pin differs from its drawn shape at [lmap value $rect { abstract_um $value }]"
      }
      set net [[$block findBTerm $pin] getNet]
      set own_set [abstract_set [abstract_layer_rects $nets [$net getName]]]
      foreach rect [abstract_rects [odb::subtractSet $pin_set $own_set]] {
        lappend faults "$layer_name pin $pin covers [lmap value $rect { abstract_um $value }], which is not its own metal"
      }
      foreach rect [abstract_rects [odb::andSet [odb::bloatSet $pin_set 1] $obstructions]] {
        lappend faults "$layer_name pin $pin touches an obstruction at [lmap value $rect { abstract_um $value }]"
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
