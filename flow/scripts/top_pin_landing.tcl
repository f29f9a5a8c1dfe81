# ROUTED TOP
if {[info exists ::env(LANDING_DB)]} {
  read_db $::env(LANDING_DB)
} else {
  foreach lef $::env(LANDING_LEFS) {
    read_lef $lef
  }
  read_def $::env(LANDING_DEF)
}
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc um {value} {
  format %.3f [expr {$value / double($::dbu)}]
}

# PINS AS THE PARTITION DRAWS THEM
# Shapes of each pin from the PINS section of the partition's own DEF, in its
# coordinates. The abstract's pin shapes are not used, since they may reach
# further than the drawn pin.
set file [open $::env(LANDING_PORT_DEF)]
set text [read $file]
close $file
if {![regexp {\nDESIGN\s+(\S+)\s*;} $text -> port_master]} {
  error "$::env(LANDING_PORT_DEF): no DESIGN line"
}
if {![regexp {\nPINS\s+\d+\s*;(.*?)\nEND PINS} $text -> pins_text]} {
  error "$::env(LANDING_PORT_DEF): no PINS section"
}
set drawn {}
foreach statement [split $pins_text ";"] {
  set words [regexp -all -inline {\S+} $statement]
  if {![llength $words]} continue
  if {[lindex $words 0] ne "-"} { error "unparsed pin statement: $statement" }
  set name [lindex $words 1]
  set rects {}
  set shapes {}
  set i 2
  while {$i < [llength $words]} {
    set word [lindex $words $i]
    switch -- $word {
      PORT {
        set rects {}
      }
      LAYER {
        set layer [lindex $words [incr i]]
        while {$i + 1 < [llength $words] && [lindex $words $i+1] ne "("} { incr i }
        if {$i + 8 >= [llength $words]} { error "pin $name: unparsed shape on $layer" }
        lassign [lrange $words $i+1 $i+8] open1 x1 y1 close1 open2 x2 y2 close2
        lappend rects [list $layer $x1 $y1 $x2 $y2]
        incr i 8
      }
      POLYGON - VIA { error "pin $name: $word shapes are not read" }
      FIXED - PLACED - COVER {
        lassign [lrange $words $i+1 $i+5] open x y close orient
        if {$orient ne "N"} { error "pin $name: orientation $orient is not read" }
        foreach rect $rects {
          lassign $rect layer x1 y1 x2 y2
          lappend shapes [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
        }
        set rects {}
        incr i 5
      }
    }
    incr i
  }
  if {[llength $rects]} { error "pin $name: shapes without a placement" }
  dict set drawn $name $shapes
}
puts "Drawn pins: [dict size $drawn] of $port_master"

# TOP SHAPES OF ONE NET
# Wires, vias and special wires, as {layer x1 y1 x2 y2} on routing layers.
proc via_boxes {via x y} {
  set boxes {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {[$layer getType] ne "ROUTING"} continue
    lappend boxes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
      [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
  }
  return $boxes
}

proc net_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set shape [odb::dbShape]
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        set bbox [$via getBBox]
        lappend shapes {*}[via_boxes $via [expr {[$shape xMin] - [$bbox xMin]}] [expr {[$shape yMin] - [$bbox yMin]}]]
      } elseif {[[$shape getTechLayer] getType] eq "ROUTING"} {
        lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        lappend shapes {*}[via_boxes $via {*}[$box getViaXY]]
      } elseif {[[$box getTechLayer] getType] eq "ROUTING"} {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}

proc rect_set {rects} {
  odb::orSets [lmap rect $rects { odb::newSetFromRect {*}$rect }]
}

# PARTITIONS
# Outline, transform and highest routing level of each instance
set tech [ord::get_db_tech]
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne $port_master} continue
  set top_level 0
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] { lappend boxes {*}[$mpin getGeometry] }
  }
  foreach box $boxes {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} { set top_level [expr {max($top_level, [$layer getRoutingLevel])}] }
  }
  set outline [$inst getBBox]
  dict set partitions [$inst getName] [list $inst $top_level [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]]
}
if {![dict size $partitions]} { error "no instance of $port_master in the design" }

# Drawn shapes of one instance pin in the top's coordinates, by layer, and
# the outline edge that they stand on
proc pin_in_top {inst pin} {
  set transform [$inst getTransform]
  lassign [dict get $::partitions [$inst getName]] - - ox1 oy1 ox2 oy2
  set rects {}
  set edge ""
  foreach shape [dict get $::drawn $pin] {
    lassign $shape layer x1 y1 x2 y2
    set rect [odb::Rect]
    $rect init $x1 $y1 $x2 $y2
    $transform apply $rect
    lassign [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] x1 y1 x2 y2
    dict lappend rects $layer [list $x1 $y1 $x2 $y2]
    if {$x1 == $ox1} { set edge west } elseif {$x2 == $ox2} { set edge east } \
      elseif {$y1 == $oy1} { set edge south } elseif {$y2 == $oy2} { set edge north }
  }
  return [list $rects $edge]
}

# Depth of a rectangle below one outline edge; with no edge, below the nearest
proc depth {edge rect ox1 oy1 ox2 oy2} {
  lassign $rect x1 y1 x2 y2
  set depths [dict create west [expr {$x2 - $ox1}] east [expr {$ox2 - $x1}] south [expr {$y2 - $oy1}] north [expr {$oy2 - $y1}]]
  if {$edge ne ""} { return [dict get $depths $edge] }
  return [tcl::mathfunc::min {*}[dict values $depths]]
}

# LANDINGS
# Every top shape that overlaps a partition's outline on the partition's
# layers, of any net, signal or supply, must lie on the drawn shape of a pin of
# that partition on the same net. The depth of a shape is counted from the
# outline edge that the pin stands on.
set nets {}
foreach net [$block getNets] {
  dict set nets [$net getName] $net
}

set pins_checked 0
set shapes_checked 0
set faults {}
dict for {net_name net} $nets {
  set shapes [net_shapes $net]
  dict for {name partition} $partitions {
    lassign $partition inst top_level ox1 oy1 ox2 oy2

    # pins of this instance on the net, and the deepest drawn shape among them
    set pin_names {}
    set allowed {}
    set edge ""
    set drawn_depth 0
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $inst} continue
      set pin [[$iterm getMTerm] getName]
      if {![dict exists $drawn $pin]} {
        lappend faults "$name/$pin: pin not drawn in the partition's DEF"
        continue
      }
      lappend pin_names $pin
      incr pins_checked
      lassign [pin_in_top $inst $pin] rects edge
      dict for {layer layer_rects} $rects {
        dict lappend allowed $layer {*}$layer_rects
        foreach rect $layer_rects { set drawn_depth [expr {max($drawn_depth, [depth $edge $rect $ox1 $oy1 $ox2 $oy2])}] }
      }
    }

    set worst -1
    set count 0
    foreach shape $shapes {
      lassign $shape layer x1 y1 x2 y2
      if {[[$tech findLayer $layer] getRoutingLevel] > $top_level} continue
      set cx1 [expr {max($x1, $ox1)}]
      set cy1 [expr {max($y1, $oy1)}]
      set cx2 [expr {min($x2, $ox2)}]
      set cy2 [expr {min($y2, $oy2)}]
      if {$cx1 >= $cx2 || $cy1 >= $cy2} continue
      incr shapes_checked
      set excess [odb::newSetFromRect $cx1 $cy1 $cx2 $cy2]
      if {[dict exists $allowed $layer]} {
        set excess [odb::subtractSet $excess [rect_set [dict get $allowed $layer]]]
      }
      foreach rect [odb::getRectangles $excess] {
        set rect [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        incr count
        set reach [depth $edge $rect $ox1 $oy1 $ox2 $oy2]
        if {$reach > $worst} {
          set worst $reach
          set worst_shape "$layer [join [lmap value $rect { um $value }]]"
        }
      }
    }
    if {!$count} continue
    if {[llength $pin_names]} {
      lappend faults "$name/[join $pin_names ,] (net $net_name): $count top shapes off the drawn pin, deepest $worst_shape\
 reaches [um $worst] um into the partition from its $edge edge, [um [expr {max(0, $worst - $drawn_depth)}]] um\
 beyond the drawn depth of [um $drawn_depth] um"
    } else {
      lappend faults "$name crossed by net $net_name, which has no pin of $name: $count top shapes, deepest $worst_shape\
 reaches [um $worst] um into the partition"
    }
  }
}

# RESULT
foreach fault $faults { puts "LANDING FAULT: $fault" }
if {[llength $faults]} { error "[llength $faults] partition pins or outlines with top metal off the drawn pins" }
puts "LANDING: [dict size $partitions] instances of $port_master, $pins_checked pins on [dict size $nets] nets,\
 $shapes_checked top shapes inside the outlines, all on the drawn pins"
