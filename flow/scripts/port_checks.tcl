# Placement checks. Each returns a list of faults; port_place_checks.tcl fails the
# step on any of them.

# Timing setup: unconstrained endpoints, unclocked registers, loops and the like.
proc check_timing_setup {} {
  set text ""
  with_output_to_variable text {
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock \
      -no_input_delay -loops -generated_clocks
  }
  set faults {}
  foreach line [split $text "\n"] {
    if {[string trim $line] ne ""} { lappend faults "check_setup: [string trim $line]" }
  }
  return $faults
}

# Constraints that matched nothing when the SDC was read, from that step's log.
proc check_sdc_log {log} {
  if {![file exists $log]} { return [list "no log of the step that read the SDC: $log"] }
  set file [open $log]
  set text [read $file]
  close $file
  if {![string match "*read_sdc*" $text]} { return [list "$log shows no read_sdc"] }
  set faults {}
  foreach line [split $text "\n"] {
    if {[regexp {not found|does nothing|matches no|match no} $line]} {
      lappend faults "constraint: [string trim $line]"
    }
  }
  return $faults
}

# Standard cells legal; macros inside the core, on the row and site grid, in R0
# or MY, apart from each other and from every standard cell.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set faults {}
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
  }
  if {[llength $macros] != 5} { lappend faults "expected 5 SRAMs, found [llength $macros]" }
  set row [lindex [$block getRows] 0]
  set site [$row getSite]
  lassign [$row getOrigin] row_x row_y
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {([$box xMin] - $row_x) % [$site getWidth] || ([$box yMin] - $row_y) % [$site getHeight]} {
      lappend faults "$name is off the site grid at [$box xMin] [$box yMin]"
    }
    if {[$inst getOrient] ni {R0 MY}} { lappend faults "$name is in [$inst getOrient]" }
    foreach other $macros {
      if {$other eq $inst} continue
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach macro $macros {
      set macro_box [$macro getBBox]
      if {[$box xMin] < [$macro_box xMax] && [$macro_box xMin] < [$box xMax] && [$box yMin] < [$macro_box yMax] && [$macro_box yMin] < [$box yMax]} {
        lappend faults "[$inst getName] overlaps [$macro getName]"
      }
    }
  }
  set text ""
  set failed [catch {with_output_to_variable text { set count [check_placement -verbose] }} message]
  if {$failed} {
    lappend faults "check_placement: $message"
  } elseif {[string is integer -strict $count] && $count > 0} {
    lappend faults "check_placement: $count violations"
  }
  foreach line [split $text "\n"] {
    if {[regexp -nocase {violation|overlap|not legal} $line]} { lappend faults "check_placement: [string trim $line]" }
  }
  return $faults
}

# Every supply pin on VDD or VSS, and the grid joined to its pins.
proc check_supplies {} {
  set block [ord::get_db_block]
  set faults {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $expected} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
      }
    }
  }
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || ![llength [$net getBTerms]] || ![llength [$net getSWires]]} {
      lappend faults "$net_name has no grid or no pins"
      continue
    }
    if {[catch {check_power_grid -net $net_name} message]} {
      lappend faults "check_power_grid $net_name: $message"
    }
  }
  return $faults
}
