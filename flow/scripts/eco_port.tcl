# ECO 1 of the routed partition: a count of dropped completions in status[5:0]
# of the completion word. Six scan flops and their logic go on free sites beside
# the completion ring's write logic, the six tie cells on the SRAM's write data
# bits 0 to 5 are removed, and only the changed nets are routed again.
set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(ECO_OUT)
set_thread_count $::env(ECO_THREADS)

# VIEWS AND DATABASE
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
define_corners slow fast
foreach lib $::env(ECO_LIBS_SLOW) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_LIBS_FAST) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_DB_IN)
source $::env(ECO_RC_TCL)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc eco_fail {message} {
  puts "ECO FAULT: $message"
  exit 1
}

proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    eco_fail "no instance $name"
  }
  return $inst
}

proc eco_pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    eco_fail "[$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Whether a net has routing on a layer
proc eco_uses_layer {net layer} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    set shape_layer [$shape getTechLayer]
    if {$shape_layer ne "NULL" && [$shape_layer getName] eq $layer} {
      return 1
    }
  }
  return 0
}

proc eco_is_fill {inst} {
  return [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]
}

# Each signal net's pins with their places, and its wires.
proc eco_net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[$iterm getInst] getLocation]
    }]]
  }
  return $pins
}

proc eco_net_wires {} {
  set wires [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    dict set wires [$net getName] [expr {$wire eq "NULL" ? {} : [list [$wire count] [$wire length] [[$wire getBBox] xMin] [[$wire getBBox] yMin] [[$wire getBBox] xMax] [[$wire getBBox] yMax]]}]
  }
  return $wires
}

proc eco_cells {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc eco_report_timing {file} {
  set report [open $file w]
  foreach corner {slow fast} {
    set line "CORNER $corner"
    foreach {check delay} {setup max hold min} {
      set paths [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack -group_path_count 1]
      if {[llength $paths] == 0} {
        eco_fail "no $check path at the $corner corner"
      }
      append line " $check [format %.1f [get_property [lindex $paths 0] slack]]"
    }
    puts $report $line
    puts $line
  }
  close $report
}

# ANCHORS
set top_layer $::env(ECO_KEEP_LAYER)
# The completion ring is the partition's one 256x128 SRAM. Its write enable is
# the accepted write, through an inverter whose input is used as is. The drop
# event register takes the drop, qualified by reset, on its D pin. The status
# flag register gives the clock leaf, the scan enable and the chain link.
set ring {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend ring $inst
  }
}
if {[llength $ring] != 1} {
  eco_fail "[llength $ring] instances of fakeram_256x128"
}
set ring [lindex $ring 0]
set accept_driver [eco_driver [eco_pin_net $ring we_in]]
if {$accept_driver eq "NULL" || ![string match "INV*" [[[$accept_driver getInst] getMaster] getName]]} {
  eco_fail "the ring's write enable is not driven by an inverter"
}
set accept_n [eco_pin_net [$accept_driver getInst] A]
set drop_flop [eco_inst {cmpl_drop_out$_SDFF_PP0_}]
set drop_rst [eco_pin_net $drop_flop D]
set status_flop [eco_inst {u_cmpl.dropped$_SDFFE_PP0P_}]
set clock [eco_pin_net $status_flop CLK]
set scan_enable [eco_pin_net $status_flop SE]
set scan_in [eco_pin_net $status_flop SI]
set anchor [$status_flop getLocation]

foreach net [list $accept_n $drop_rst $clock $scan_enable $scan_in] {
  if {[eco_uses_layer $net $top_layer]} {
    eco_fail "net [$net getName] has wires on $top_layer"
  }
}

set ties {}
for {set bit 0} {$bit < 6} {incr bit} {
  set net [eco_pin_net $ring "wd_in\[$bit\]"]
  set driver [eco_driver $net]
  if {$driver eq "NULL" || ![string match "TIELO*" [[[$driver getInst] getMaster] getName]] \
      || [llength [$net getITerms]] != 2} {
    eco_fail "write data bit $bit is not driven by a tie cell of its own"
  }
  lappend ties [$driver getInst]
}

# The reset is taken from the rst_n tree where a buffer or an inverter pair
# drives it nearest the new cells, on a net without wires on the top layer.
# Nets that gain a pin are routed again below the top layer, so that the
# partition's metal round its pins, which the abstract shows, stays as it is.
set reset NULL
set reset_distance 1e12
set pending [list [list [$block findNet rst_n] 0]]
set seen [dict create]
while {[llength $pending]} {
  lassign [lindex $pending 0] net inverted
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} $master] || [dict exists $seen [$inst getName]]} {
      continue
    }
    dict set seen [$inst getName] 1
    set driven [[$inst findITerm Y] getNet]
    set driven_inverted [expr {[string match "INV*" $master] ? !$inverted : $inverted}]
    lappend pending [list $driven $driven_inverted]
    if {$driven_inverted || [eco_uses_layer $driven $top_layer]} {
      continue
    }
    set place [$inst getLocation]
    set distance [expr {abs([lindex $place 0] - [lindex $anchor 0]) + abs([lindex $place 1] - [lindex $anchor 1])}]
    if {$distance < $reset_distance} {
      set reset_distance $distance
      set reset $driven
    }
  }
}
if {$reset eq "NULL"} {
  eco_fail "no buffer on the rst_n tree"
}
puts "ECO anchors: ring [$ring getName], accept_n [$accept_n getName], drop [$drop_rst getName],\
 reset [$reset getName] ([format %.1f [expr {$reset_distance / double($dbu)}]] um away),\
 clock [$clock getName], scan enable [$scan_enable getName], chain link [$scan_in getName]"

# TIMING BEFORE
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
puts "ECO timing before:"
eco_report_timing $out/eco_before.rpt
report_checks -to [get_pins {cmpl_drop_out$_SDFF_PP0_/D}] -path_delay max -corner slow -format full > $out/eco_drop_before.rpt

set cells_before [eco_cells]
set pins_before [eco_net_pins]
set wires_before [eco_net_wires]

# ROOM
# Fill and decap in a window round the anchor are taken out. Those that the
# new cells do not cover are put back under their own names afterwards.
set window_x [expr {round($::env(ECO_WINDOW_X) * $dbu)}]
set window_y [expr {round($::env(ECO_WINDOW_Y) * $dbu)}]
set window [list [expr {[lindex $anchor 0] - $window_x}] [expr {[lindex $anchor 1] - $window_y}] \
  [expr {[lindex $anchor 0] + $window_x}] [expr {[lindex $anchor 1] + $window_y}]]
set removed_fill {}
foreach inst [$block getInsts] {
  if {![eco_is_fill $inst]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] <= [lindex $window 0] || [$box xMin] >= [lindex $window 2] \
      || [$box yMax] <= [lindex $window 1] || [$box yMin] >= [lindex $window 3]} {
    continue
  }
  lappend removed_fill [list [$inst getName] [[$inst getMaster] getName] [$inst getOrient] [$inst getLocation]]
  odb::dbInst_destroy $inst
}
puts "ECO: [llength $removed_fill] fill and decap cells taken out of the window"

set_routing_layers -signal $::env(ECO_MIN_LAYER)-$::env(ECO_GUIDE_LAYER) \
  -clock $::env(ECO_MIN_CLOCK_LAYER)-$::env(ECO_GUIDE_LAYER)
global_route -start_incremental

# NEW CELLS
# The database keeps brackets inside a name escaped, as the netlist's
# escaped identifiers give them, so new names are written the same way.
proc eco_escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc eco_cell {name master} {
  set library_cell [[ord::get_db] findMaster $master]
  if {$library_cell eq "NULL"} {
    eco_fail "no cell $master"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $library_cell [eco_escaped $name]]
  $inst setOrient R0
  $inst setLocation {*}$::anchor
  $inst setPlacementStatus PLACED
  lappend ::new_cells $inst
  return $inst
}

proc eco_wire {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [eco_escaped $name]]
  }
  return $net
}

proc eco_gate {name master args} {
  set inst [eco_cell $name $master]
  foreach {pin net} $args {
    [$inst findITerm $pin] connect $net
  }
  return $inst
}

set new_cells {}
set count {}
set count_n {}
for {set bit 0} {$bit < 6} {incr bit} {
  lappend count [eco_wire "u_cmpl.drop_count\[$bit\]"]
  lappend count_n [eco_wire "u_cmpl.drop_count_n\[$bit\]"]
}
lassign $count c0 c1 c2 c3 c4 c5

# Saturation at 63, and the toggle of each bit while counting up
set low3 [eco_wire u_cmpl.eco1_low3]
set high3 [eco_wire u_cmpl.eco1_high3]
set below_max [eco_wire u_cmpl.eco1_below_max]
set count_up [eco_wire u_cmpl.eco1_count_up]
set keep [eco_wire u_cmpl.eco1_keep]
eco_gate u_cmpl.eco1_low3_and AND3x1_ASAP7_75t_L A $c0 B $c1 C $c2 Y $low3
eco_gate u_cmpl.eco1_high3_and AND3x1_ASAP7_75t_L A $c3 B $c4 C $c5 Y $high3
eco_gate u_cmpl.eco1_below_max_nand NAND2x1_ASAP7_75t_L A $low3 B $high3 Y $below_max
eco_gate u_cmpl.eco1_count_up_and AND2x2_ASAP7_75t_L A $drop_rst B $below_max Y $count_up
eco_gate u_cmpl.eco1_keep_and AND2x2_ASAP7_75t_L A $reset B $accept_n Y $keep

set toggle [list $count_up]
for {set bit 1} {$bit < 6} {incr bit} {
  lappend toggle [eco_wire "u_cmpl.eco1_toggle\[$bit\]"]
}
eco_gate {u_cmpl.eco1_toggle_and[1]} AND2x2_ASAP7_75t_L A $count_up B $c0 Y [lindex $toggle 1]
eco_gate {u_cmpl.eco1_toggle_and[2]} AND3x1_ASAP7_75t_L A $count_up B $c0 C $c1 Y [lindex $toggle 2]
eco_gate {u_cmpl.eco1_toggle_and[3]} AND2x2_ASAP7_75t_L A $count_up B $low3 Y [lindex $toggle 3]
eco_gate {u_cmpl.eco1_toggle_and[4]} AND3x1_ASAP7_75t_L A $count_up B $low3 C $c3 Y [lindex $toggle 4]
eco_gate {u_cmpl.eco1_toggle_and[5]} AND4x1_ASAP7_75t_L A $count_up B $low3 C $c3 D $c4 Y [lindex $toggle 5]

# Next state, registers and the scan link
# The registers hold the count itself (the scan flop gives QN), so that they
# pair with the patched RTL's registers of the same names.
[$status_flop findITerm SI] disconnect
set link $scan_in
for {set bit 0} {$bit < 6} {incr bit} {
  set flipped [eco_wire "u_cmpl.eco1_flipped\[$bit\]"]
  set next [eco_wire "u_cmpl.eco1_next\[$bit\]"]
  eco_gate "u_cmpl.eco1_flip\[$bit\]" XOR2x1_ASAP7_75t_L A [lindex $count $bit] B [lindex $toggle $bit] Y $flipped
  eco_gate "u_cmpl.eco1_next_and\[$bit\]" AND2x2_ASAP7_75t_L A $keep B $flipped Y $next
  eco_gate "u_cmpl.drop_count\[$bit\]\$_SDFFE_PP0P_" SDFHx1_ASAP7_75t_L CLK $clock D $next SE $scan_enable \
    SI $link QN [lindex $count_n $bit]
  eco_gate "u_cmpl.eco1_count_inv\[$bit\]" INVx1_ASAP7_75t_L A [lindex $count_n $bit] Y [lindex $count $bit]
  set link [lindex $count_n $bit]
}
[$status_flop findITerm SI] connect $link

# Write data bits 0 to 5 take the count in place of the tie cells.
for {set bit 0} {$bit < 6} {incr bit} {
  set iterm [$ring findITerm "wd_in\[$bit\]"]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [lindex $count $bit]
  odb::dbInst_destroy [lindex $ties $bit]
  odb::dbNet_destroy $old
}
puts "ECO: [llength $new_cells] cells added, [llength $ties] tie cells removed"

# PLACEMENT
# Every other cell is locked, so that the legalizer moves only the new ones.
set held {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] >= 0} {
    continue
  }
  set status [$inst getPlacementStatus]
  if {$status eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
foreach inst $new_cells {
  set place [$inst getLocation]
  puts "ECO placed [$inst getName] [[$inst getMaster] getName] at [format %.3f [expr {[lindex $place 0] / double($dbu)}]] [format %.3f [expr {[lindex $place 1] / double($dbu)}]] [$inst getOrient]"
}

# Fill and decap that the new cells leave free go back under their own names.
proc eco_overlaps {box cells} {
  foreach inst $cells {
    set other [$inst getBBox]
    if {[$other xMax] > [lindex $box 0] && [$other xMin] < [lindex $box 2] \
        && [$other yMax] > [lindex $box 1] && [$other yMin] < [lindex $box 3]} {
      return 1
    }
  }
  return 0
}
set restored 0
set lost_fill {}
foreach entry $removed_fill {
  lassign $entry name master orient place
  set library_cell [[ord::get_db] findMaster $master]
  set box [list [lindex $place 0] [lindex $place 1] [expr {[lindex $place 0] + [$library_cell getWidth]}] \
    [expr {[lindex $place 1] + [$library_cell getHeight]}]]
  if {[eco_overlaps $box $new_cells]} {
    lappend lost_fill $name
    continue
  }
  set inst [odb::dbInst_create $block $library_cell $name]
  $inst setOrient $orient
  $inst setLocation {*}$place
  $inst setPlacementStatus PLACED
  incr restored
}
puts "ECO: $restored fill and decap cells put back, [llength $lost_fill] under the new cells: [lsort $lost_fill]"

# ROUTING
# Only nets whose pins changed lose their wires; global route then plans them
# alone and the detailed router routes them on the partition's layers.
set pins_after [eco_net_pins]
set changed {}
dict for {name pins} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend changed $name
  }
}
puts "ECO: [llength $changed] nets with changed pins: [lsort $changed]"
global_route -end_incremental -congestion_report_file $out/eco_congestion.rpt
detailed_route -output_drc $out/eco_drc.rpt -bottom_routing_layer $::env(ECO_MIN_LAYER) \
  -top_routing_layer $::env(ECO_MAX_LAYER) -droute_end_iter 30 -verbose 1
set markers 0
if {[file exists $out/eco_drc.rpt]} {
  set markers [regexp -all {violation type} [read [open $out/eco_drc.rpt]]]
}
puts "ECO router violations: $markers"

# FILL AND SUPPLY
filler_placement -prefix ECO1_FILL_ $::env(ECO_FILL_CELLS)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# FIGURES
set cells_after [eco_cells]
set wires_after [eco_net_wires]
set added {}
set removed {}
set resized {}
set moved {}
set fill_added 0
set fill_removed 0
dict for {name entry} $cells_after {
  if {![dict exists $cells_before $name]} {
    if {[regexp {^(FILLER|DECAP)} [lindex $entry 0]]} {
      incr fill_added
    } else {
      lappend added $name
    }
  }
}
dict for {name entry} $cells_before {
  if {![dict exists $cells_after $name]} {
    if {[regexp {^(FILLER|DECAP)} [lindex $entry 0]]} {
      incr fill_removed
    } else {
      lappend removed $name
    }
    continue
  }
  set now [dict get $cells_after $name]
  if {[lindex $now 0] ne [lindex $entry 0]} {
    lappend resized $name
  }
  if {[lrange $now 1 2] ne [lrange $entry 1 2]} {
    lappend moved $name
  }
}
set rerouted {}
dict for {name wire} $wires_after {
  if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $wire} {
    lappend rerouted $name
  }
}
set gone 0
foreach name [dict keys $wires_before] {
  if {![dict exists $wires_after $name]} {
    incr gone
  }
}
puts "ECO cells added: [llength $added]"
puts "ECO cells removed: [llength $removed] ([lsort $removed])"
puts "ECO cells resized: [llength $resized] ([lsort $resized])"
puts "ECO cells moved: [llength $moved] ([lsort $moved])"
puts "ECO fill and decap: $fill_removed removed, $fill_added added"
puts "ECO nets rerouted: [llength $rerouted], nets removed: $gone"
puts "ECO rerouted nets: [lsort $rerouted]"

# STITCH LOG
# The chain that now holds the count is traced from the last new register to
# its scan_out port, through the next scan input or the buffers and
# inverters before it;
# its entry in the release's stitch log grows by six.
proc eco_next_link {net} {
  set pending [list $net]
  set visited 0
  while {[llength $pending] && $visited < 64} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    incr visited
    foreach bterm [$net getBTerms] {
      if {[regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> index]} {
        return [list port $index]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match "SDFH*" $master] && [[$iterm getMTerm] getName] eq "SI"} {
        return [list flop [[$inst findITerm QN] getNet]]
      }
      if {[regexp {^(BUF|HB|INV)} $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  eco_fail "no scan input or scan_out port after net [$net getName]"
}
set net $link
set chain {}
for {set steps 0} {$chain eq {} && $steps < 5000} {incr steps} {
  lassign [eco_next_link $net] kind value
  if {$kind eq "port"} {
    set chain $value
  } else {
    set net $value
  }
}
if {$chain eq {}} {
  eco_fail "no scan_out port found after the new registers"
}
set log_in [open $::env(ECO_STITCH_LOG_IN)]
set log_out [open $out/stitch.log w]
set grown 0
foreach line [split [read $log_in] "\n"] {
  if {[regexp {^Scan chain ([0-9]+): ([0-9]+) flops, (.*)$} $line -> index flops rest]} {
    if {$index == $chain} {
      set line "Scan chain $index: [expr {$flops + 6}] flops, $rest"
      incr grown
    }
    puts $log_out $line
  }
}
close $log_in
close $log_out
if {$grown != 1} {
  eco_fail "chain $chain appears $grown times in $::env(ECO_STITCH_LOG_IN)"
}
puts "ECO scan: six registers in chain $chain, before [$status_flop getName]"

# DATABASE
write_db $out/6_1_fill.odb

# TIMING AFTER, ON EXTRACTED WIRES
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
puts "ECO timing after:"
eco_report_timing $out/eco_after.rpt
proc eco_pins {pattern pin} {
  return [get_pins [lmap bit {0 1 2 3 4 5} {string cat [string map {[ \\[ ] \\]} [format $pattern $bit]] /$pin}]]
}
set count_flops {u_cmpl.drop_count[%d]$_SDFFE_PP0P_}
report_checks -through [get_nets [$count_up getName]] -path_delay max -corner slow -format full_clock_expanded > $out/eco_paths.rpt
report_checks -to [eco_pins $count_flops D] -path_delay max -corner slow -format full_clock_expanded >> $out/eco_paths.rpt
report_checks -to [eco_pins $count_flops D] -path_delay min -corner fast -format full_clock_expanded >> $out/eco_paths.rpt
report_checks -to [eco_pins $count_flops SI] -path_delay min -corner fast -format full_clock_expanded >> $out/eco_paths.rpt
report_checks -to [get_pins {u_cmpl.dropped$_SDFFE_PP0P_/SI}] -path_delay min -corner fast -format full_clock_expanded >> $out/eco_paths.rpt
report_checks -from [eco_pins $count_flops CLK] -path_delay max -corner slow -format full_clock_expanded >> $out/eco_paths.rpt

# Clock arrival at the new registers and at the status flag, slow corner
foreach flop [concat [list {u_cmpl.dropped$_SDFFE_PP0P_}] [lmap bit {0 1 2 3 4 5} {format $count_flops $bit}]] {
  set pin [get_pins [string map {[ \\[ ] \\]} $flop]/CLK]
  puts "ECO clock arrival $flop: [format %.1f [get_property $pin arrival_max]] ps"
}
