# Stitch the top's scan flops into chains by location, after a first global
# placement. TOP_SCAN_CHAINS gives each clock port with the scan ports of its
# chains, so that no chain crosses between clocks. A clock's flops are cut into
# upright strips of equal count, one a chain; each chain climbs its strip's left
# half and comes back down its right half, so that it starts and ends near the
# scan ports on the bottom edge. SDFH has only QN, so every chain inverts at
# each flop.
set block [ord::get_db_block]

# CLOCK PORT OF A NET
# Traced back through clock gates and buffers.
proc scan_clock_port {net} {
  for {set depth 0} {$depth < 10} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set input NULL
    foreach pin {CLK A} {
      set iterm [$driver findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set input $iterm
        break
      }
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# The RTL ties the top's scan outputs low: the port is taken off its tie cell,
# which goes once nothing else reads it.
proc scan_drop_if_unread {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set drivers [lmap iterm [$net getITerms] { $iterm getInst }]
  odb::dbNet_destroy $net
  foreach driver $drivers {
    if {[string match TIE* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
    }
  }
}

proc scan_port_net {port_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "no port $port_name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${port_name}_net"]
    $bterm connect $net
  }
  return $net
}

proc scan_net_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

# FLOPS BY CLOCK
set flops_of [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [scan_clock_port [[$inst findITerm CLK] getNet]]
  if {$clock eq ""} {
    error "scan flop [$inst getName] has no clock port behind its clock pin"
  }
  lassign [$inst getLocation] x y
  dict lappend flops_of $clock [list $inst $x $y]
}

# CHAINS
set no_end_pattern $::env(TOP_SCAN_NO_END)
set chains_of [dict create]
set clock ""
foreach word $::env(TOP_SCAN_CHAINS) {
  if {[string is integer -strict $word]} {
    dict lappend chains_of $clock $word
  } else {
    set clock $word
  }
}
foreach clock [dict keys $flops_of] {
  if {![dict exists $chains_of $clock]} {
    error "[llength [dict get $flops_of $clock]] scan flops on $clock, which has no chain"
  }
}

set total 0
dict for {clock chains} $chains_of {
  if {![dict exists $flops_of $clock]} {
    error "no scan flop on $clock for chains $chains"
  }
  set flops [lsort -integer -index 1 [dict get $flops_of $clock]]
  set per_chain [expr {double([llength $flops]) / [llength $chains]}]
  for {set i 0} {$i < [llength $chains]} {incr i} {
    set chain [lindex $chains $i]
    set members [lrange $flops [expr {int(round($i * $per_chain))}] [expr {int(round(($i + 1) * $per_chain)) - 1}]]
    set half [expr {[llength $members] / 2}]
    set up [lsort -integer -index 2 [lrange $members 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $members $half end]]
    set order [lmap flop [concat $up $down] { lindex $flop 0 }]

    # Move a synchronizer's first stage off the end of the chain.
    set last [expr {[llength $order] - 1}]
    while {$last > 0 && [string match $no_end_pattern [[lindex $order $last] getName]]} {
      incr last -1
    }
    if {$last < [llength $order] - 1} {
      set order [concat [lrange $order 0 [expr {$last - 1}]] [lrange $order [expr {$last + 1}] end] \
        [list [lindex $order $last]]]
    }

    set previous [scan_port_net "scan_in\[$chain\]"]
    foreach inst $order {
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [scan_net_of [$inst findITerm QN]]
    }

    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set old [$bterm getNet]
    $bterm disconnect
    if {$old ne "NULL"} {
      scan_drop_if_unread $old
    }
    $bterm connect $previous
    incr total [llength $order]
    puts "Scan chain $chain on $clock: [llength $order] flops, first [[lindex $order 0] getName], last [[lindex $order end] getName]"
  }
}
puts "Scan stitch: $total flops in [llength [concat {*}[dict values $chains_of]]] chains"
