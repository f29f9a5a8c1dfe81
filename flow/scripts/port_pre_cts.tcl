source $::env(PORT_SCRIPTS)/port_clock.tcl

# SRAM CLOCK GATES
# Each SRAM's clock comes through a gate of its own that drives only the
# macro's clock pin. The tree builder would hang the gate on the register
# tree as a sink and put the macro one gate delay behind the registers, so the
# gate's clock pin is taken off the clock here and the hook after the tree
# hangs it one level above a register leaf, in place of a leaf driver. The
# gate drives the 25 fF pin alone and is sized for it, as the leaf drivers are
# for their loads, and placed at the pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gate_master [[ord::get_db] findMaster $::env(PORT_SRAM_GATE_CELL)]
if {$gate_master eq "NULL"} { error "no cell $::env(PORT_SRAM_GATE_CELL) for the SRAM clock gates" }
set ::port_sram_gates {}
foreach entry [port_sram_clock_pins] {
  lassign $entry inst_name pin_name net_name
  set macro [$block findInst $inst_name]
  set gate [port_net_driver [$block findNet $net_name]]
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "clock pin $inst_name/$pin_name is not driven by a clock gate"
  }
  if {[llength [[$block findNet $net_name] getITerms]] != 2} {
    error "the gate of $inst_name/$pin_name drives more than the macro"
  }

  if {[[$gate getMaster] getName] ne [$gate_master getName]} {
    puts "SRAM gate [$gate getName] resized from [[$gate getMaster] getName] to [$gate_master getName]"
    $gate swapMaster $gate_master
  }

  # Beside the macro's clock pin, just outside its keep-out, on the pin edge
  lassign [[$macro findITerm $pin_name] getAvgXY] found pin_x pin_y
  set box [$macro getBBox]
  set halo [expr {round($::env(PORT_SRAM_GATE_HALO) * $dbu)}]
  set gate_width [[$gate getMaster] getWidth]
  if {[$macro getOrient] eq "R0"} {
    set x [expr {[$box xMin] - $halo - $gate_width}]
  } else {
    set x [expr {[$box xMax] + $halo}]
  }
  $gate setLocation $x [expr {$pin_y - [[$gate getMaster] getHeight] / 2}]
  $gate setPlacementStatus PLACED

  set clock_pin [$gate findITerm CLK]
  set clock_net [$clock_pin getNet]
  $clock_pin disconnect
  lappend ::port_sram_gates [list [$gate getName] [$clock_net getName] $inst_name $pin_name]
  puts "SRAM gate [$gate getName] of $inst_name placed at [expr {$x / double($dbu)}] um, taken off [$clock_net getName]"
}
if {[llength $::port_sram_gates] != 5} { error "expected 5 SRAM clock gates, found [llength $::port_sram_gates]" }
detailed_placement
check_placement -verbose

# SLEW AIM
# Built to the sign-off clock-pin slew limit at the slow corner, so that the
# typical corner has margin under it.
set_max_transition -clock_path $::env(PORT_CLOCK_SLEW) [all_clocks]
