set ::clock_tree_built 1
set stage_in 6_eco
source flow/scripts/top_read.tcl
source flow/scripts/top_reports.tcl
source flow/scripts/top_clock.tcl
source flow/scripts/top_grt_layers.tcl
set out $::env(ECO_TOP_BUILD)
set block [ord::get_db_block]

# LOGIC QUERIES
# A cell output's Liberty function as a Tcl expression over the cell's
# inputs, or "" where the output is no function of them (a register, a clock
# gate, a partition), which ends a cone.
proc eco_function {iterm} {
  set master [[$iterm getInst] getMaster]
  set key [$master getName]/[[$iterm getMTerm] getName]
  if {[info exists ::eco_functions($key)]} {
    return $::eco_functions($key)
  }
  set inputs [lmap mterm [$master getMTerms] {
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} continue
    $mterm getName
  }]
  set function ""
  set lib_pin [lindex [get_lib_pins -quiet */$key] 0]
  if {$lib_pin ne ""} {
    set function [get_property $lib_pin function]
  }
  set expression ""
  if {$function ne ""} {
    set expression [string map {* && + ||} [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {$v(&)}]]
    foreach name [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function] {
      if {$name ni $inputs} {
        set expression ""
      }
    }
  }
  set ::eco_functions($key) $expression
  return $expression
}

proc eco_apply {expression values} {
  array set v $values
  return [expr $expression]
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc eco_inputs {inst} {
  lmap iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set iterm
  }
}

# Value of a net in a state that maps registers by instance and ports by net
# to 0 or 1. Unlisted ones read 0, and a QN output reads the complement.
proc eco_value {net state} {
  set ::eco_memo [dict create]
  return [eco_evaluate $net $state]
}

proc eco_evaluate {net state} {
  if {[dict exists $::eco_memo $net]} {
    return [dict get $::eco_memo $net]
  }
  set value [expr {[dict exists $state [$net getName]] ? [dict get $state [$net getName]] : 0}]
  set driver [eco_driver $net]
  if {$driver ne ""} {
    set inst [$driver getInst]
    set expression [eco_function $driver]
    if {$expression eq ""} {
      set value [expr {[dict exists $state [$inst getName]] ? [dict get $state [$inst getName]] : 0}]
      if {[[$driver getMTerm] getName] eq "QN"} {
        set value [expr {!$value}]
      }
    } else {
      set values {}
      foreach iterm [eco_inputs $inst] {
        lappend values [[$iterm getMTerm] getName] [eco_evaluate [$iterm getNet] $state]
      }
      set value [eco_apply $expression $values]
    }
  }
  dict set ::eco_memo $net $value
  return $value
}

# Registers and ports in the fan-in of a net
proc eco_support {net} {
  if {[info exists ::eco_supports($net)]} {
    return $::eco_supports($net)
  }
  set support {}
  set driver [eco_driver $net]
  if {$driver eq ""} {
    set support [list [$net getName]]
  } elseif {[eco_function $driver] eq ""} {
    set support [list [[$driver getInst] getName]]
  } else {
    foreach iterm [eco_inputs [$driver getInst]] {
      set support [lsort -unique [concat $support [eco_support [$iterm getNet]]]]
    }
  }
  set ::eco_supports($net) $support
  return $support
}

# Gates in the fan-in of a net
proc eco_cone {net} {
  set gates {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set driver [eco_driver $net]
    if {$driver eq "" || [eco_function $driver] eq "" || [$driver getInst] in $gates} continue
    lappend gates [$driver getInst]
    foreach iterm [eco_inputs [$driver getInst]] {
      lappend nets [$iterm getNet]
    }
  }
  return $gates
}

# True where the gate's single output is the AND of all its inputs
proc eco_is_and {inst} {
  set outputs [lmap iterm [$inst getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }]
  if {[llength $outputs] != 1 || [set expression [eco_function [lindex $outputs 0]]] eq ""} {
    return 0
  }
  set names [lmap iterm [eco_inputs $inst] { [$iterm getMTerm] getName }]
  for {set code 0} {$code < (1 << [llength $names])} {incr code} {
    set values {}
    set index 0
    foreach name $names {
      lappend values $name [expr {($code >> $index) & 1}]
      incr index
    }
    if {[eco_apply $expression $values] != ($code == (1 << [llength $names]) - 1)} {
      return 0
    }
  }
  return 1
}

# A register by its RTL name: the netlist escapes the brackets and appends
# the kind of flop after a dollar sign.
proc eco_find {name} {
  set found [lmap inst [[ord::get_db_block] getInsts] {
    if {[lindex [split [string map {\\ {}} [$inst getName]] {$}] 0] ne $name} continue
    set inst
  }]
  if {[llength $found] != 1} {
    error "ECO FAULT: [llength $found] instances named $name"
  }
  return [lindex $found 0]
}

proc eco_output {inst} {
  lindex [lmap iterm [$inst getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }] 0
}

proc eco_location {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  format "(%.3f, %.3f) um %s" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient]
}

# EXTRACTED TIMING OF THE RELEASE
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
top_report_timing $out/6_eco_before.rpt

# PLACEMENT AND WIRES OF THE RELEASE
proc eco_wire {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set data {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    lappend data [$wire getOpcode $i] [$wire getData $i]
  }
  return $data
}
set placed_before [dict create]
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set wires_before [dict create]
foreach net [$block getNets] {
  dict set wires_before [$net getName] [eco_wire $net]
}

# READ DATA OF WORD 0
# The ID is a constant of the read multiplexer at word 0 (address bits 9 to
# 2). The next state of each read data register holds an AND tree over the
# complement of its bit, and the ID's bit 0 enters bit 0's tree as a decode
# that is low at word 0 alone.
set flops [lmap bit {0 1} { eco_find "u_regs.rsp_data_reg\[$bit\]" }]
set next_state [lmap flop $flops { [$flop findITerm D] getNet }]
set word_registers [lmap bit {2 3 4 5 6 7 8 9} { [eco_find "u_ahb.u_core.addr_reg\[$bit\]"] getName }]
set word_states {}
for {set word 0} {$word < 256} {incr word} {
  set state [dict create]
  foreach name $word_registers bit {0 1 2 3 4 5 6 7} {
    dict set state $name [expr {($word >> $bit) & 1}]
  }
  lappend word_states $state
}

set decodes {}
foreach gate [eco_cone [lindex $next_state 0]] {
  foreach iterm [eco_inputs $gate] {
    set net [$iterm getNet]
    if {[eco_support $net] ne [lsort $word_registers]} continue
    set matches 1
    for {set word 0} {$word < 256} {incr word} {
      if {[eco_value $net [lindex $word_states $word]] != ($word != 0)} {
        set matches 0
        break
      }
    }
    if {$matches && [eco_is_and $gate]} {
      lappend decodes $iterm
    }
  }
}
if {[llength $decodes] != 1} {
  error "ECO FAULT: [llength $decodes] AND gates of read data bit 0 take the word 0 decode"
}
set decode [lindex $decodes 0]
set tree_bit0 [$decode getInst]
puts "ECO decode of word 0: net [[$decode getNet] getName] into [$tree_bit0 getName]/[[$decode getMTerm] getName]"

# Bit 1's tree is the input of its next-state gate with the widest fan-in.
set widest ""
foreach iterm [eco_inputs [[eco_driver [lindex $next_state 1]] getInst]] {
  if {$widest eq "" || [llength [eco_support [$iterm getNet]]] > [llength [eco_support [$widest getNet]]]} {
    set widest $iterm
  }
}
set tree_bit1 [[eco_driver [$widest getNet]] getInst]
if {![eco_is_and $tree_bit1]} {
  error "ECO FAULT: read data bit 1 ends in [[$tree_bit1 getMaster] getName], not an AND gate"
}

# A read where only the access is valid and the reset is released
set read_state [dict create [[eco_find u_ahb.u_core.valid_reg] getName] 1 [[eco_find u_reset.regs_n] getName] 1]
proc eco_read {word} {
  lmap net $::next_state { eco_value $net [dict merge $::read_state [lindex $::word_states $word]] }
}
if {[eco_read 0] ne {1 0}} {
  error "ECO FAULT: word 0 reads bits 1 and 0 as [lreverse [eco_read 0]] before the change, not 0 and 1"
}

# Random states of the two cones' registers and ports
expr {srand(1)}
set support [lsort -unique [concat [eco_support [lindex $next_state 0]] [eco_support [lindex $next_state 1]]]]
set samples {}
for {set sample 0} {$sample < 256} {incr sample} {
  set state [dict create]
  foreach name $support {
    dict set state $name [expr {int(rand() * 2)}]
  }
  lappend samples $state [lmap net $next_state { eco_value $net $state }]
}

# EXCHANGE OF THE TWO TREES
# Bit 0 without the decode needs one input fewer and bit 1 with it one more,
# so the two AND gates swap their work: bit 0's gate keeps the decode and takes
# bit 1's inputs and output, and bit 1's gate takes the rest of bit 0's. No
# cell is added or moved, so only the changed nets are routed again.
proc eco_pins {inst} {
  set pins [dict create output [[eco_output $inst] getNet]]
  foreach iterm [eco_inputs $inst] {
    dict lappend pins inputs [$iterm getNet]
  }
  return $pins
}
set pins_bit0 [eco_pins $tree_bit0]
set pins_bit1 [eco_pins $tree_bit1]
set others_bit0 [lsearch -all -inline -not -exact [dict get $pins_bit0 inputs] [$decode getNet]]
set free_inputs [lmap iterm [eco_inputs $tree_bit0] { if {$iterm eq $decode} continue; set iterm }]
if {[llength $free_inputs] != [llength [dict get $pins_bit1 inputs]] ||
    [llength [eco_inputs $tree_bit1]] != [llength $others_bit0]} {
  error "ECO FAULT: [[$tree_bit0 getMaster] getName] and [[$tree_bit1 getMaster] getName] cannot swap their trees"
}

global_route -start_incremental
set changed {}
foreach iterm [concat $free_inputs [eco_output $tree_bit0] [eco_inputs $tree_bit1] [eco_output $tree_bit1]] \
    net [concat [dict get $pins_bit1 inputs] [dict get $pins_bit1 output] $others_bit0 [dict get $pins_bit0 output]] {
  $iterm disconnect
  $iterm connect $net
  lappend changed $net
}
foreach inst [list $tree_bit0 $tree_bit1] bit {1 0} {
  set nets [lmap net [dict values [eco_pins $inst]] { join [lmap item $net { $item getName }] {, } }]
  puts "ECO rewired [$inst getName] [[$inst getMaster] getName] at [eco_location $inst]:\
    AND tree of read data bit $bit, output [lindex $nets 0], inputs [lindex $nets 1]"
}

# CHECK OF THE CHANGED LOGIC
if {[eco_read 0] ne {0 1}} {
  error "ECO FAULT: word 0 reads bits 1 and 0 as [lreverse [eco_read 0]] after the change, not 1 and 0"
}
for {set word 1} {$word < 256} {incr word} {
  if {[eco_read $word] ne {0 0}} {
    error "ECO FAULT: word $word reads bits 1 and 0 as [lreverse [eco_read $word]] after the change, not 0 and 0"
  }
}
set differences 0
foreach {state before} $samples {
  set word 0
  foreach name $word_registers bit {0 1 2 3 4 5 6 7} {
    set word [expr {$word | ([dict get $state $name] << $bit)}]
  }
  if {$word != 0 && [lmap net $next_state { eco_value $net $state }] ne $before} {
    incr differences
  }
}
if {$differences} {
  error "ECO FAULT: $differences random states away from word 0 read other data bits after the change"
}
puts "ECO check: word 0 reads ID bits 1 and 0 as 1 and 0, the other 255 words as 0 and 0,\
  and [expr {[llength $samples] / 2}] random states away from word 0 as before"

# ROUTING OF THE CHANGED NETS
foreach net [lsort -unique $changed] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $out/6_eco_congestion.rpt
detailed_route -output_drc $out/6_eco_drc.rpt -bottom_routing_layer $::env(TOP_MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(TOP_MAX_ROUTING_LAYER) -droute_end_iter 30 -verbose 1
set markers 0
if {[file exists $out/6_eco_drc.rpt]} {
  set markers [regexp -all {violation type} [read [open $out/6_eco_drc.rpt]]]
}
puts "ECO router violations: $markers"

# CHANGES AGAINST THE RELEASE
set added {}
set resized {}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed_before $name]} {
    lappend added $name
    continue
  }
  lassign [dict get $placed_before $name] master location orient
  if {$master ne [[$inst getMaster] getName]} {
    lappend resized $name
  }
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    lappend moved $name
  }
  dict unset placed_before $name
}
set removed [dict keys $placed_before]
set rerouted {}
foreach net [$block getNets] {
  if {![dict exists $wires_before [$net getName]] || [dict get $wires_before [$net getName]] ne [eco_wire $net]} {
    lappend rerouted [$net getName]
  }
}
foreach {label names} [list "cells added" $added "cells removed" $removed "cells resized" $resized \
    "cells moved" $moved "nets rerouted" [lsort $rerouted]] {
  puts [string trimright "ECO $label: [llength $names] [join $names {, }]"]
}
if {$markers || [llength $added] || [llength $removed] || [llength $resized] || [llength $moved]} {
  error "ECO FAULT: $markers router violations, or cells added, removed, resized or moved"
}

# THE DATABASE FOR SIGN-OFF
check_placement -verbose
write_db $out/6_eco.odb
write_def $out/tsu_top_final.def
write_verilog $out/6_eco.v

# EXTRACTED TIMING
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
top_report_timing $out/6_eco_timing.rpt
top_report_clock slow $::env(TOP_PORT_LIB_SLOW)
top_report_clock fast $::env(TOP_PORT_LIB_FAST)
report_design_area
set cells 0
foreach inst [$block getInsts] {
  if {![regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]} {
    incr cells
  }
}
puts "Cells: $cells placed cells without fill, decap and taps"
