set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The platform leaves M8 and M9 without resistance, which stops the drop
# analysis; these are the extraction rules' figures.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STRAP PLACES
# M7 straps tie the cell rails and the partitions' M6 straps together, and M8
# and M9 carry the supply from the bumps, each rail on a 50 um grid. Offsets
# are to the strap's centre line. One VDD and VSS pair of M7 straps
# runs down the middle of the spine, and the pitch keeps the next pairs off the
# partitions' spine-edge strips, where the top drops onto their pins from M7.
set spine_left 0
set spine_right [[$block getDieArea] xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tsu_port"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set spine_left [expr {max($spine_left, [$box xMax])}]
  } else {
    set spine_right [expr {min($spine_right, [$box xMin])}]
  }
}
set spine_middle [expr {($spine_left + $spine_right) / 2.0 / $dbu}]
set m7_width $::env(TOP_M7_STRAP_WIDTH)
set m7_pitch $::env(TOP_M7_STRAP_PITCH)
set m7_spacing [expr {$m7_pitch / 4.0 - $m7_width}]
set m7_offset [expr {fmod($spine_middle - $m7_pitch / 8.0, $m7_pitch)}]

set bump_width $::env(TOP_BUMP_STRAP_WIDTH)
set bump_pitch $::env(TOP_BUMP_PITCH)
set bump_spacing [expr {$bump_pitch / 2.0 - $bump_width}]
set bump_offset [expr {$bump_pitch / 4.0}]

# CELL AND STRAP GRID
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch \
  -offset $m7_offset
add_pdn_stripe -grid top -layer M8 -width $bump_width -spacing $bump_spacing -pitch $bump_pitch \
  -offset $bump_offset
add_pdn_stripe -grid top -layer M9 -width $bump_width -spacing $bump_spacing -pitch $bump_pitch \
  -offset $bump_offset
add_pdn_connect -grid top -layers {M1 M2}
# Cut pitches that keep the kit's via spacing on V6, V7 and V8
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# PARTITION GRID
# The partitions' supply pins are their M6 straps, joined from the M7 straps.
# pdngen's own V6 arrays stand closer than the kit's spacing allows.
define_pdn_grid -macro -cells tsu_port -name partitions -voltage_domains CORE \
  -halo "$::env(TOP_PARTITION_HALO) $::env(TOP_PARTITION_HALO) $::env(TOP_PARTITION_HALO) $::env(TOP_PARTITION_HALO)"
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

# BUMPS
# Feed points where the M9 straps of a rail cross its M8 straps, one a bump.
set sources [open $::env(TOP_BUILD)/bumps.txt w]
foreach net {VDD VSS} {
  set m8 {}
  set m9 {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [[$wire getTechLayer] getName]
      if {$layer eq "M8"} {
        lappend m8 [expr {([$wire yMin] + [$wire yMax]) / 2.0 / $dbu}]
      } elseif {$layer eq "M9"} {
        lappend m9 [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
      }
    }
  }
  foreach x [lsort -real -unique $m9] {
    foreach y [lsort -real -unique $m8] {
      puts $sources [format "%s M9 %.3f %.3f" $net $x $y]
    }
  }
}
close $sources
