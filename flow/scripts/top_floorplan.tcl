set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(TOP_BUILD)
set_thread_count $::env(TOP_THREADS)

# DESIGN
read_lef $::env(TOP_TECH_LEF)
foreach lef $::env(TOP_CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(TOP_PORT_LEF)
foreach lib [concat $::env(TOP_LIBS_SLOW) $::env(TOP_PORT_LIB_SLOW)] {
  read_liberty $lib
}
read_verilog $out/synth/tsu_top.v
link_design tsu_top
read_sdc constraints/tsu_top.sdc
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SCAN SWAP
# Before the outline is sized, so that the hub strip has room for the scan flops.
source flow/scripts/top_scan_swap.tcl

proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-6) * $grid}
}
proc snap_down {value grid} {
  expr {floor($value / $grid + 1e-6) * $grid}
}
proc to_dbu {value} {
  expr {round($value * $::dbu)}
}

# OUTLINE
# Partition origins stand on a grid of 0.192 um in y, where M4 tracks (0.048)
# and M6 tracks (0.064) both repeat, so that the partition's pins stay on the
# top's tracks. In x they stand on 0.432 um (sites and M3 to M5).
set partition [[ord::get_db] findMaster tsu_port]
set port_width [expr {[$partition getWidth] / double($dbu)}]
set port_height [expr {[$partition getHeight] / double($dbu)}]
set x_grid 0.432
set y_grid 0.192

set own_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set own_area [expr {$own_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}

set left_x [snap_up $::env(TOP_SIDE_MARGIN) $x_grid]
set spine_x0 [expr {$left_x + $port_width}]
set right_x [snap_down [expr {$spine_x0 + $::env(TOP_SPINE_WIDTH)}] $x_grid]
set spine_x1 $right_x
set die_width [snap_up [expr {$right_x + $port_width + $left_x}] 0.054]

set hub_height [expr {$own_area / $::env(TOP_HUB_UTILIZATION) / $die_width}]
if {$hub_height > $::env(TOP_HUB_HEIGHT)} {
  error [format "top cells need a hub strip of %.2f um at %.2f utilization, over %.2f um" \
    $hub_height $::env(TOP_HUB_UTILIZATION) $::env(TOP_HUB_HEIGHT)]
}
set near_y [snap_up $::env(TOP_HUB_HEIGHT) $y_grid]
set far_y [snap_down [expr {$near_y + $port_height + $::env(TOP_CHANNEL_WIDTH)}] $y_grid]
set die_height [snap_up [expr {$far_y + $port_height + $::env(TOP_FAR_MARGIN)}] 0.27]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

puts [format "Top cells %.1f um2, die %.3f x %.3f um, hub strip %.2f um" \
  $own_area $die_width $die_height $near_y]
puts [format "Spine %.3f um from x %.3f, channel %.3f um from y %.3f" \
  [expr {$spine_x1 - $spine_x0}] $spine_x0 [expr {$far_y - $near_y - $port_height}] \
  [expr {$near_y + $port_height}]]

# PARTITIONS
source flow/scripts/top_partitions.tcl

# RESERVED M6 BANDS
# The heights that the partition leaves free for the packet-datapath buses,
# from its bottom edge
set m6_origin 0.016
set m6_step 0.064
set band_count $::env(TOP_M6_BAND_COUNT)
set band_height [expr {$port_height * $::env(TOP_M6_BAND_SHARE) / $band_count}]
set bands {}
for {set i 0} {$i < $band_count} {incr i} {
  set centre [expr {($i + 0.5) * $port_height / $band_count}]
  foreach edge [list [expr {$centre - $band_height / 2.0}] [expr {$centre + $band_height / 2.0}]] {
    lappend bands [expr {$m6_origin + round(($edge - $m6_origin) / $m6_step) * $m6_step - $m6_step / 2.0}]
  }
}
puts "Reserved M6 bands in the partition: $bands"

# SPINE CELLS AT THE CHANNEL
# The far pair's time bus stage and reset stage and the register file's write
# port are fenced where the spine crosses the channel, found by their
# instance names. The fence keeps to the channel's height and reaches into the
# channel either side of the spine, so that its cells leave the spine's tracks
# beside the partitions to the wires on the partitions' pins.
set halo $::env(TOP_PARTITION_HALO)
set channel_middle [expr {($near_y + $port_height + $far_y) / 2.0}]
set region_bottom [expr {$near_y + $port_height + $halo}]
set region_top [expr {$far_y - $halo}]
set region_half [expr {$::env(TOP_SPINE_REGION_WIDTH) / 2.0}]
set spine_middle [expr {($spine_x0 + $spine_x1) / 2.0}]
set region [odb::dbRegion_create $block spine_channel]
odb::dbBox_create $region [to_dbu [expr {$spine_middle - $region_half}]] [to_dbu $region_bottom] \
  [to_dbu [expr {$spine_middle + $region_half}]] [to_dbu $region_top]
set group [odb::dbGroup_create $region spine_channel]

set fenced 0
foreach pattern $::env(TOP_SPINE_CELLS) {
  set found 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      $group addInst $inst
      incr found
    }
  }
  if {$found == 0} {
    utl::error FLW 1 "No instance matches the spine pattern $pattern"
  }
  incr fenced $found
}

# The gates behind the fenced registers (the inverters after their scan flops'
# inverted outputs) join them: a gate whose inputs all come from the spine's
# cells is drawn on towards its loads in the partitions.
set spine_cells [dict create]
foreach inst [$group getInsts] {
  dict set spine_cells [$inst getName] 1
}
set grown 1
while {$grown} {
  set grown 0
  foreach inst [$group getInsts] {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        set follower [$load getInst]
        set master [$follower getMaster]
        if {[$master isBlock] || [$master isSequential] || [$follower getGroup] ne "NULL"} {
          continue
        }
        set inside 1
        foreach input [$follower getITerms] {
          if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
            continue
          }
          set driven 0
          foreach driver [[$input getNet] getITerms] {
            if {[$driver isOutputSignal] && [dict exists $spine_cells [[$driver getInst] getName]]} {
              set driven 1
            }
          }
          if {!$driven} {
            set inside 0
          }
        }
        if {$inside} {
          $group addInst $follower
          dict set spine_cells [$follower getName] 1
          incr fenced
          set grown 1
        }
      }
    }
  }
}
puts "Spine region at the channel: $fenced cells"

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# SPINE ROWS
# The spine keeps rows for its fenced cells at the channel, for the last clock
# buffers beside each partition's clock pin, and for repeater islands midway
# between the reserved M6 bands, where long nets along the spine get their
# buffers. It keeps none in a band, where its cells would reach their M7
# straps through M6. The rest of it is kept for the vertical buses.
set clock_rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tsu_port"} {
    set pin [[$inst findITerm clk_core] getBBox]
    set middle [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
    lappend clock_rows [expr {$middle - $::env(TOP_SPINE_CLOCK_ROWS) / 2.0}] \
      [expr {$middle + $::env(TOP_SPINE_CLOCK_ROWS) / 2.0}]
  }
}
set island_rows {}
set gaps [concat 0.0 $bands $port_height]
set island_pairs [dict create near $near_y far $far_y]
foreach row_y [lmap pair $::env(TOP_SPINE_ISLAND_PAIRS) { dict get $island_pairs $pair }] {
  foreach {gap_bottom gap_top} $gaps {
    set middle [expr {$row_y + ($gap_bottom + $gap_top) / 2.0}]
    lappend island_rows [expr {$middle - $::env(TOP_SPINE_ISLAND_HEIGHT) / 2.0}] \
      [expr {$middle + $::env(TOP_SPINE_ISLAND_HEIGHT) / 2.0}]
  }
}
set kept_rows [concat $clock_rows $island_rows]
set spine_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] < [to_dbu $spine_x0] || [$box xMax] > [to_dbu $spine_x1]} {
    continue
  }
  set keep [expr {[$box yMin] >= [to_dbu $region_bottom] && [$box yMax] <= [to_dbu $region_top]}]
  foreach {kept_bottom kept_top} $kept_rows {
    if {[$box yMin] >= [to_dbu $kept_bottom] && [$box yMax] <= [to_dbu $kept_top]} {
      set keep 1
    }
  }
  foreach row_y [list $near_y $far_y] {
    foreach {band_bottom band_top} $bands {
      if {[$box yMax] >= [to_dbu [expr {$row_y + $band_bottom}]] &&
          [$box yMin] <= [to_dbu [expr {$row_y + $band_top}]]} {
        set keep 0
      }
    }
  }
  if {!$keep} {
    lappend spine_rows $row
  }
}
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "TAPCELL_ASAP7_75t_L"} {
    lappend taps $inst
  }
}
set removed {}
foreach row $spine_rows {
  set box [$row getBBox]
  foreach tap $taps {
    set cell [$tap getBBox]
    if {[$cell yMin] == [$box yMin] && [$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax]} {
      lappend removed $tap
    }
  }
}
foreach tap [lsort -unique $removed] {
  odb::dbInst_destroy $tap
}
foreach row $spine_rows {
  odb::dbRow_destroy $row
}

# The repeater islands are held for the buffers of the repairs: global
# placement finds them under placement blockages, which the placement step
# removes before its repairs.
foreach {kept_bottom kept_top} $island_rows {
  odb::dbBlockage_create $block [to_dbu $spine_x0] [to_dbu $kept_bottom] [to_dbu $spine_x1] [to_dbu $kept_top]
}
puts "Spine rows removed outside the channel and at the M6 bands: [llength $spine_rows]"

# PINS AND POWER GRID
source flow/scripts/top_pins.tcl
source flow/scripts/top_pdn.tcl

# M6 BLOCKAGES ACROSS THE DIE
# Routing blockages at every band height from the die's left edge to its
# right edge, over the partitions, the spine and the side margins. They go in
# after pdngen, which would take them for obstructions and drop the side-margin
# rows at the bands with their taps.
set m6 [[$block getTech] findLayer M6]
foreach row_y [list $near_y $far_y] {
  foreach {band_bottom band_top} $bands {
    odb::dbObstruction_create $block $m6 0 [to_dbu [expr {$row_y + $band_bottom}]] \
      [to_dbu $die_width] [to_dbu [expr {$row_y + $band_top}]]
  }
}
source flow/scripts/top_pdn_bands.tcl

write_db $out/2_floorplan.odb
write_def $out/2_floorplan.def
