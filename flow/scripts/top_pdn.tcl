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
# and M9 carry the supply from the bumps. Offsets are to the strap's centre
# line. One VDD and VSS pair of M7 straps runs down the middle of the spine,
# and the pitch keeps the next pairs off the partitions' spine-edge strips,
# where the top drops onto their pins from M7.
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]
set spine_left 0
set spine_right [[$block getDieArea] xMax]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tsu_port"} {
    continue
  }
  lappend partitions $inst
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

# The drop analysis draws a partition's current at the middle of each of its
# M6 supply pins, so each partition gets one M7 strap of each rail over the
# middle that most of that rail's pins share. VSS takes the next most common
# middle where VDD has taken the same one (the pins of both rails end alike).
set pin_middles {VDD {} VSS {}}
foreach inst $partitions {
  set box [$inst getBBox]
  set taken {}
  foreach net {VDD VSS} {
    set count [dict create]
    foreach mpin [[[$inst getMaster] findMTerm $net] getMPins] {
      foreach shape [$mpin getGeometry] {
        set middle [expr {([$shape xMin] + [$shape xMax]) / 2}]
        if {[$inst getOrient] eq "MY"} {
          dict incr count [expr {[$box xMax] - $middle}]
        } else {
          dict incr count [expr {[$box xMin] + $middle}]
        }
      }
    }
    set found 0
    foreach {x pins} [lsort -stride 2 -index 1 -integer -decreasing $count] {
      if {[lsearch $taken $x] < 0} {
        lappend taken $x
        dict lappend pin_middles $net [expr {$x / double($dbu)}]
        set found 1
        break
      }
    }
    if {!$found} {
      error "no middle of the $net pins of [$inst getName] is left for its M7 strap"
    }
  }
}
puts "Partition pin middles: $pin_middles"

# M8 and M9 straps of each rail repeat at a whole fraction of the bump pitch,
# so that a strap of the rail runs under every bump's centre in both
# directions.
set bump_pitch $::env(TOP_BUMP_PITCH)
set bump_offset [expr {$bump_pitch / 4.0}]
set bump_width $::env(TOP_BUMP_STRAP_WIDTH)
set strap_pitch $::env(TOP_BUMP_STRAP_PITCH)
if {abs($bump_pitch / $strap_pitch - round($bump_pitch / $strap_pitch)) > 1e-6} {
  error "the bump pitch $bump_pitch is no multiple of the M8 and M9 strap pitch $strap_pitch"
}
set strap_spacing [expr {$strap_pitch / 2.0 - $bump_width}]
set strap_offset [expr {fmod($bump_offset, $strap_pitch)}]

# CELL AND STRAP GRID
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch \
  -offset $m7_offset
foreach net {VDD VSS} {
  foreach x [dict get $pin_middles $net] {
    add_pdn_stripe -grid top -layer M7 -width $m7_width -pitch [expr {$die_width - 1.0}] -offset $x \
      -nets $net -number_of_straps 1
  }
}
add_pdn_stripe -grid top -layer M8 -width $bump_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset $strap_offset
add_pdn_stripe -grid top -layer M9 -width $bump_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset $strap_offset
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
# Each rail's bumps stand on a grid of the bump pitch, VSS from a quarter of
# the pitch and VDD from three quarters, in both directions. A bump whose pad
# would reach past the die is left out.
set pad_half [expr {$::env(TOP_BUMP_PAD) / 2.0}]
set bumps [open $::env(TOP_BUILD)/bumps.txt w]
foreach net {VSS VDD} start [list $bump_offset [expr {$bump_offset + $bump_pitch / 2.0}]] {
  for {set x $start} {$x + $pad_half <= $die_width} {set x [expr {$x + $bump_pitch}]} {
    for {set y $start} {$y + $pad_half <= $die_height} {set y [expr {$y + $bump_pitch}]} {
      puts $bumps [format "%s %.3f %.3f" $net $x $y]
    }
  }
}
close $bumps
