# FAR PAIR AT THE HUB END
# The repairs put the far pair's repeaters into the spine islands beside the
# near pair, and a wire that ends there can only run up the spine or the drop
# strips, which the near pair's own wires fill. Those buffers are taken out
# before the global route, so that the far pair's wires run from the hub past
# the near pair on M7 over it. A far-pair net crosses the hub end and its chain
# of repeaters ends on a far partition or on a cell beyond the near pair, and
# on no near partition.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PAIRS
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tsu_port"} {
    lappend partitions [list [[$inst getBBox] yMin] $inst]
  }
}
set partitions [lsort -integer -index 0 $partitions]
set near_pair [lmap entry [lrange $partitions 0 1] { lindex $entry 1 }]
set far_pair [lmap entry [lrange $partitions 2 3] { lindex $entry 1 }]
set near_box [[lindex $near_pair 0] getBBox]
set near_bottom [$near_box yMin]
set near_top [$near_box yMax]
set hub_cut [expr {$near_bottom + $dbu}]
set spine_left 0
set spine_right [[$block getDieArea] xMax]
foreach inst $near_pair {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set spine_left [expr {max($spine_left, [$box xMax])}]
  } else {
    set spine_right [expr {min($spine_right, [$box xMin])}]
  }
}

# Nets joined to a net through buffers and inverters, and the other cells and
# ports at their ends
proc top_repeater_chain {net} {
  set chain [dict create $net 1]
  set todo [list $net]
  set ends {}
  while {[llength $todo]} {
    set todo [lassign $todo current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![regexp {^(BUF|INV|HB)} [$master getName]] || [$master getName] eq "tsu_port"} {
        lappend ends [list $inst [lindex [$iterm getAvgXY] 2]]
        continue
      }
      foreach other [$inst getITerms] {
        set next [$other getNet]
        if {$next eq "NULL" || [$next getSigType] ne "SIGNAL" || [dict exists $chain $next]} {
          continue
        }
        dict set chain $next 1
        lappend todo $next
      }
    }
    foreach bterm [$current getBTerms] {
      lappend ends [list port [[$bterm getBBox] yMin]]
    }
  }
  return [list [dict keys $chain] $ends]
}

# FAR-PAIR NETS ACROSS THE HUB END
# A near-pair net's buffers in the channel beyond the spine go too. The
# repairs at placement put such a buffer over a near partition, which drew the
# wire from the hub up over the partition and back down the strip to its pin
# (desc0_valid to u_port0 at 32 queues, 65 ps in its last stage).
set far_pair_nets {}
set far_pair_repeaters [dict create]
set near_pair_detours 0
set seen [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [dict exists $seen $net]} {
    continue
  }
  set below 0
  set above 0
  foreach iterm [$net getITerms] {
    if {[lindex [$iterm getAvgXY] 2] < $hub_cut} {
      set below 1
    } else {
      set above 1
    }
  }
  if {!($below && $above)} {
    continue
  }
  lassign [top_repeater_chain $net] chain ends
  set side hub
  foreach end $ends {
    lassign $end inst y
    if {$inst in $near_pair} {
      set side near
      break
    }
    if {$inst in $far_pair || $y > $near_top} {
      set side far
    }
  }
  if {$side eq "near"} {
    foreach member $chain {
      dict set seen $member 1
      foreach iterm [$member getITerms] {
        set inst [$iterm getInst]
        lassign [$iterm getAvgXY] found x y
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && $y > $near_top && ($x < $spine_left || $x > $spine_right)
            && ![dict exists $far_pair_repeaters [$inst getName]]} {
          dict set far_pair_repeaters [$inst getName] 1
          incr near_pair_detours
        }
      }
    }
  }
  if {$side ne "far"} {
    continue
  }
  foreach member $chain {
    dict set seen $member 1
    foreach iterm [$member getITerms] {
      set inst [$iterm getInst]
      set y [lindex [$iterm getAvgXY] 2]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] && $y >= $near_bottom && $y <= $near_top} {
        dict set far_pair_repeaters [$inst getName] 1
      }
    }
  }
  lappend far_pair_nets $net
}

# REPEATERS BESIDE THE NEAR PAIR
# Inverters stay, since taking one out would change the logic; only buffers go.
set removed {}
foreach name [dict keys $far_pair_repeaters] {
  if {[regexp {^(BUF|HB)} [[[$block findInst $name] getMaster] getName]]} {
    lappend removed $name
  }
}
if {[llength $removed]} {
  remove_buffers {*}$removed
}

# NETS FROM THE HUB PAST THE NEAR PAIR
set far_pair_names {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set below 0
  set beyond 0
  set on_near 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set y [lindex [$iterm getAvgXY] 2]
    if {$inst in $near_pair} {
      set on_near 1
    } elseif {$y < $hub_cut} {
      set below 1
    } elseif {$inst in $far_pair || $y > $near_top} {
      set beyond 1
    }
  }
  if {$below && $beyond && !$on_near} {
    lappend far_pair_names [$net getName]
  }
}

# DRIVERS OF THE LONG WIRES
# Each such net now runs 140 um or more on M7, and without a strong driver the
# time bus reached its far stage with 640 ps of slew at the slow corner (trial
# t21t2). A buffer at the driver takes the whole wire.
set drivers 0
foreach name $far_pair_names {
  set driver [[$block findNet $name] getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] eq "tsu_port"} {
    continue
  }
  lassign [$driver getAvgXY] found x y
  insert_buffer -buffer_cell $::env(TOP_FAR_PAIR_DRIVER) -net [get_nets $name] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name far_pair_drive \
    -net_name far_pair_drive
  incr drivers
}
detailed_placement
puts "Far pair: [llength $far_pair_nets] nets across the hub end, [expr {[llength $removed] - $near_pair_detours}]\
  buffers beside the near pair taken out, $near_pair_detours near-pair buffers in the channel beyond the spine taken\
  out, [llength $far_pair_names] nets from the hub past the near pair, $drivers drivers added"
