source $::env(PORT_SCRIPTS)/port_clock.tcl

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked ahead
# of the registers. Take their clock pins off the clock here; the hook after the
# tree hangs each on the nearest leaf of the register tree.
set ::port_sram_clocks [port_sram_clock_pins]
if {[llength $::port_sram_clocks] != 5} { error "expected 5 SRAM clock pins, found [llength $::port_sram_clocks]" }
set block [ord::get_db_block]
foreach entry $::port_sram_clocks {
  lassign $entry inst_name pin_name net_name
  [[$block findInst $inst_name] findITerm $pin_name] disconnect
  puts "Clock pin $inst_name/$pin_name taken off $net_name for the tree"
}

# SLEW AIM
# Built to the sign-off clock-pin slew limit at the slow corner, so that the
# typical corner has margin under it.
set_max_transition -clock_path $::env(PORT_CLOCK_SLEW) [all_clocks]
