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

# Keep the router out of the bands too. pdngen would treat these blockages as
# channels to repair, so they go in after the grid.
set m6 [[ord::get_db_tech] findLayer M6]
set die [$block getDieArea]
foreach band [port_m6_bands] {
  lassign $band low high
  odb::dbObstruction_create $block $m6 [$die xMin] $low [$die xMax] $high
}
puts "Reserved M6 bands: [port_m6_bands]"

write_def $::env(RESULTS_DIR)/2_floorplan.def
