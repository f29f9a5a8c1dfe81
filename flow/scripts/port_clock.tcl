# Clock tree helpers shared by the hooks before and after the tree.

# Input clock pins of the SRAMs, as {instance pin net} triples.
proc port_sram_clock_pins {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq "NULL" || ![sta::is_clock $pin]} continue
      set net [$iterm getNet]
      lappend found [list [$inst getName] [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]]
    }
  }
  return $found
}

proc port_is_buffer {master} { regexp {^(BUF|HB[0-9])} [$master getName] }
proc port_is_inverter {master} { regexp {^(INV|CKINV)} [$master getName] }

# Nets of the tree below root_net that reach the registers through buffers and
# inverters alone, without inversion, and drive at least one register clock pin.
proc port_register_leaf_nets {root_net} {
  set leaves {}
  set queue [list [list $root_net 0]]
  set seen [dict create [$root_net getName] 1]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net parity
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock]} continue
      if {[port_is_buffer $master] || [port_is_inverter $master]} {
        foreach output [[$iterm getInst] getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
          set next [$output getNet]
          if {[dict exists $seen [$next getName]]} continue
          dict set seen [$next getName] 1
          lappend queue [list $next [expr {$parity ^ [port_is_inverter $master]}]]
        }
      } elseif {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr registers
      }
    }
    if {$registers && !$parity} { lappend leaves $net }
  }
  return $leaves
}

# Tree cells between root_net and each net of the tree below it reached
# through buffers and inverters alone, as a dict of net name to count.
proc port_net_depths {root_net} {
  set depths [dict create [$root_net getName] 0]
  set queue [list $root_net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set depth [dict get $depths [$net getName]]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || !([port_is_buffer $master] || [port_is_inverter $master])} continue
      foreach output [[$iterm getInst] getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        set next [$output getNet]
        if {[dict exists $depths [$next getName]]} continue
        dict set depths [$next getName] [expr {$depth + 1}]
        lappend queue $next
      }
    }
  }
  return $depths
}

# The instance that drives a net, or "" for a port.
proc port_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# The driver's location of a net, in database units.
proc port_driver_xy {net} {
  set driver [port_net_driver $net]
  if {$driver eq ""} { return {} }
  return [$driver getLocation]
}
