# Stitch the scan flops into PORT_SCAN_CHAINS chains by location, after the first
# global placement. The flops are cut into horizontal bands of equal count, one a
# chain; each chain runs east along the upper half of its band and back west along
# the lower half, so it starts and ends near its scan_in and scan_out pins on the
# spine edge. SDFH has only QN, so every chain inverts at each flop.
set block [ord::get_db_block]
set chain_count $::env(PORT_SCAN_CHAINS)

# A chain must not end on a synchronizer's first stage (instance name pattern).
set no_end_pattern [expr {[info exists ::env(PORT_SCAN_NO_END)] ? $::env(PORT_SCAN_NO_END) : ""}]

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y]
}
if {[llength $flops] < 2 * $chain_count} { error "only [llength $flops] scan flops for $chain_count chains" }
set flops [lsort -integer -index 2 $flops]

proc net_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

# The RTL ties scan_out low: the port gets a buffer from the chain's end, and the
# constant cells that drove it go once nothing else reads them.
proc drop_if_unread {net} {
  if {[llength [$net getBTerms]]} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  set drivers [lmap iterm [$net getITerms] { $iterm getInst }]
  odb::dbNet_destroy $net
  foreach driver $drivers {
    set inputs [lmap iterm [$driver getITerms] { expr {[$iterm isInputSignal] ? [$iterm getNet] : "NULL"} }]
    odb::dbInst_destroy $driver
    foreach input $inputs {
      if {$input ne "NULL"} { drop_if_unread $input }
    }
  }
}

proc drive_port {port_name net index} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  set old [$bterm getNet]
  $bterm disconnect
  drop_if_unread $old
  set port_net [odb::dbNet_create $block "scan_out_chain_$index"]
  $bterm connect $port_net
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set core [$block getCoreArea]
  $buffer setLocation [expr {[$core xMin] + 1000}] [expr {max([$core yMin], min([$box yMin], [$core yMax] - 1000))}]
  $buffer setPlacementStatus PLACED
}

# Each scan input gets a buffer of its own at the port.
proc buffer_input {port_name index} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  set net [odb::dbNet_create $block "scan_in_chain_$index"]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_in_buffer_$index"]
  [$buffer findITerm A] connect [$bterm getNet]
  [$buffer findITerm Y] connect $net
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set core [$block getCoreArea]
  $buffer setLocation [expr {[$core xMin] + 1000}] [expr {max([$core yMin], min([$box yMin], [$core yMax] - 1000))}]
  $buffer setPlacementStatus PLACED
  return $net
}

set per_chain [expr {double([llength $flops]) / $chain_count}]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lrange $flops [expr {int(round($chain * $per_chain))}] [expr {int(round(($chain + 1) * $per_chain)) - 1}]]
  set half [expr {[llength $members] / 2}]
  set upper [lsort -integer -index 1 [lrange $members $half end]]
  set lower [lsort -integer -decreasing -index 1 [lrange $members 0 [expr {$half - 1}]]]
  set order [lmap flop [concat $upper $lower] { lindex $flop 0 }]

  # Move a synchronizer's first stage off the end of the chain.
  if {$no_end_pattern ne ""} {
    set last [expr {[llength $order] - 1}]
    while {$last > 0 && [string match $no_end_pattern [[lindex $order $last] getName]]} { incr last -1 }
    if {$last < [llength $order] - 1} {
      set order [concat [lrange $order 0 [expr {$last - 1}]] [lrange $order [expr {$last + 1}] end] [list [lindex $order $last]]]
    }
  }

  set previous [buffer_input "scan_in\[$chain\]" $chain]
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [net_of [$inst findITerm QN]]
  }
  drive_port "scan_out\[$chain\]" $previous $chain
  lappend lengths [llength $order]
  puts "Scan chain $chain: [llength $order] flops, first [[lindex $order 0] getName], last [[lindex $order end] getName]"
}

puts "Scan stitch: [llength $lengths] chains, lengths $lengths"
