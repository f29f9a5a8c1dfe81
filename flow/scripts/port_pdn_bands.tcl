# Reserved M6 bands: no strap, via or route of the partition.
source $::env(PORT_SCRIPTS)/port_bands.tcl
# Take the M6 straps and their vias out of the reserved bands.
set block [ord::get_db_block]
set removed 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set on_m6 0
      if {[$box isVia]} {
        foreach via_box [$box getViaBoxes] {
          if {[[$via_box getTechLayer] getName] eq "M6"} { set on_m6 1 }
        }
      } elseif {[[$box getTechLayer] getName] eq "M6"} {
        set on_m6 1
      }
      if {!$on_m6} continue
      foreach band [port_m6_bands] {
        lassign $band low high
        if {[$box yMax] > $low && [$box yMin] < $high} {
          odb::dbSBox_destroy $box
          incr removed
          break
        }
      }
    }
  }
}

# The supply pins are the M6 straps: drop the pin shapes of the removed ones.
foreach net_name {VDD VSS} {
  foreach bterm [[$block findNet $net_name] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        foreach band [port_m6_bands] {
          lassign $band low high
          if {[$box yMax] > $low && [$box yMin] < $high} {
            odb::dbBox_destroy $box
            incr removed
            break
          }
        }
      }
    }
  }
}
puts "Removed $removed M6 shapes and pins from the reserved bands"

# STRAP HEADS AT THE SPINE-EDGE PINS
# pdngen stops an M6 strap that runs into a spine-edge pin at its minimum
# spacing, 72 nm past the pin's inner end. A pin in line with such a head has
# no way on at its end, and the head stands in the routing cell of the pins'
# ends. Those heads are moved back to PORT_M6_STRAP_SETBACK past the pins' ends;
# no M5 strap crosses the piece taken off, so no via is lost.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set head [expr {[$die xMin] + round(($::env(PORT_M6_PIN_DEPTH) + $::env(PORT_M6_STRAP_SETBACK)) * $dbu)}]
set moved 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    set heads {}
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} continue
      if {[$box xMin] > [$core xMin] && [$box xMin] < $head} { lappend heads $box }
    }
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      foreach via_box [$box getViaBoxes] {
        if {[[$via_box getTechLayer] getName] ne "M6"} continue
        foreach strap $heads {
          if {[$via_box xMin] < $head && [$via_box xMax] > [$strap xMin]
              && [$via_box yMax] > [$strap yMin] && [$via_box yMin] < [$strap yMax]} {
            error "$net_name via at [expr {[$via_box xMin] / double($dbu)}] um stands on a strap head that is to move"
          }
        }
      }
    }
    foreach box $heads {
      set layer [$box getTechLayer]
      set shape [$box getWireShapeType]
      lassign [list [$box yMin] [$box xMax] [$box yMax]] y_low x_high y_high
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire $layer $head $y_low $x_high $y_high $shape
      incr moved
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box xMin] <= [$core xMin] || [$box xMin] >= $head} continue
        set layer [$box getTechLayer]
        lassign [list [$box yMin] [$box xMax] [$box yMax]] y_low x_high y_high
        odb::dbBox_destroy $box
        odb::dbBox_create $bpin $layer $head $y_low $x_high $y_high
      }
    }
  }
}
puts "Moved $moved M6 strap heads to [expr {$head / double($dbu)}] um"

# Keep the router out of the bands too. pdngen would treat these blockages as
# channels to repair, so they go in after the grid.
set m6 [[ord::get_db_tech] findLayer M6]
foreach band [port_m6_bands] {
  lassign $band low high
  odb::dbObstruction_create $block $m6 [$die xMin] $low [$die xMax] $high
}
puts "Reserved M6 bands: [port_m6_bands]"

write_def $::env(RESULTS_DIR)/2_floorplan.def
