# Clock latencies of the top's registers and of the partitions' clock pins,
# and the partition's own insertion delay from its timing view.

# The partition's insertion delay at the slow corner: the mean of the earliest
# and the latest register in its view's clock tree arcs, at the given slew.
proc top_port_insertion {lib_file slew} {
  set text [read [open $lib_file]]
  set templates [dict create]
  foreach {match name index} [regexp -all -inline {lu_table_template\s*\((\w+)\)\s*\{[^\}]*?index_1\s*\(\s*"([^"]*)"} $text] {
    dict set templates $name [split $index ,]
  }
  set delays {}
  set pattern {timing_type\s*:\s*KIND;\s*cell_rise\s*\((\w+)\)\s*\{\s*values\s*\(\s*"([^"]*)"}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    if {![regexp [string map [list KIND $kind] $pattern] $text -> template values]} {
      error "no $kind arc in $lib_file"
    }
    lappend delays [top_interpolate [dict get $templates $template] [split $values ,] $slew]
  }
  return [expr {([lindex $delays 0] + [lindex $delays 1]) / 2.0}]
}

proc top_interpolate {index values x} {
  set last [expr {[llength $index] - 1}]
  for {set i 0} {$i < $last} {incr i} {
    if {$x <= [lindex $index [expr {$i + 1}]] || $i == $last - 1} {
      set x0 [lindex $index $i]
      set x1 [lindex $index [expr {$i + 1}]]
      set y0 [lindex $values $i]
      set y1 [lindex $values [expr {$i + 1}]]
      return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
    }
  }
}

# Latency of a rising clock edge at a pin at a corner, midway between early
# and late.
proc top_pin_latency {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clk_core arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc top_partition_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "tsu_port"} {
      lappend pins [get_pins [$inst getName]/clk_core]
    }
  }
  return $pins
}

# Latency of the clock net at each partition pin, the mean over the top's own
# clk_core registers, and what the partition's registers see behind their pin.
proc top_clock_latencies {corner} {
  set pins {}
  foreach pin [top_partition_clock_pins] {
    set net [get_nets -of_objects $pin]
    set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
    dict set pins [get_full_name $pin] [top_driver_latency $driver $pin $corner]
  }
  set registers [mean_clock_arrival clk_core $corner]
  return [list $pins $registers]
}

# Mean latency of the partitions' clock pins at a corner.
proc top_partition_latency {corner} {
  set sum 0.0
  set pins [top_partition_clock_pins]
  foreach pin $pins {
    set sum [expr {$sum + [top_pin_latency $pin $corner]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Clock latencies at each partition pin and at the top's registers, with the
# balance between levels: the top's registers against the partition's
# registers behind their pin.
proc top_report_clock {corner lib_file} {
  set registers [mean_clock_arrival clk_core $corner]
  set pins [top_partition_clock_pins]
  set slews {}
  foreach pin $pins {
    set latency [top_pin_latency $pin $corner]
    set slew [get_property $pin slew_max]
    lappend slews $slew
    puts [format "Clock %s %s: latency %.1f ps, slew %.1f ps" $corner [get_full_name $pin] $latency $slew]
  }
  set insertion [top_port_insertion $lib_file [tcl::mathfunc::max {*}$slews]]
  set partitions [top_partition_latency $corner]
  puts [format "Clock %s top registers: mean latency %.1f ps; fabric registers %.1f ps" \
    $corner $registers [mean_clock_arrival clk_fabric $corner]]
  puts [format "Clock %s balance: partition registers at %.1f + %.1f = %.1f ps, top registers %+.1f ps from them" \
    $corner $partitions $insertion [expr {$partitions + $insertion}] [expr {$registers - $partitions - $insertion}]]
}

# Delay at each partition pin: with insert set, buffers are added beside the
# pin until it is within half a buffer of the target; then the last buffer of
# each chain is sized to bring the pin nearest the target. Parasitics are
# estimated from the placement or the global route.
proc top_balance_partitions {insert parasitics} {
  set block [ord::get_db_block]
  set sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L
    BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L}
  set registers [mean_clock_arrival clk_core slow]
  set slew [tcl::mathfunc::max {*}[lmap pin [top_partition_clock_pins] { get_property $pin slew_max }]]
  set target [expr {$registers - [top_port_insertion $::env(TOP_PORT_LIB_SLOW) $slew]}]
  puts [format "Balance target at the partition pins: %.1f ps" $target]

  foreach pin [top_partition_clock_pins] {
    set name [get_full_name $pin]
    set inst_name [lindex [split $name /] 0]
    set iterm [[$block findInst $inst_name] findITerm clk_core]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set location [list [expr {$pin_x / 1000.0}] [expr {$pin_y / 1000.0}]]
    set step 0.0
    set count 0
    while {$insert && $count < 16} {
      set latency [top_pin_latency $pin slow]
      if {$latency + $step / 2.0 >= $target} {
        break
      }
      insert_buffer -buffer_cell $::env(TOP_CLOCK_DELAY_CELL) -load_pins [list $name] -location $location \
        -buffer_name ${inst_name}_clock_delay -net_name ${inst_name}_clock_delay
      estimate_parasitics -$parasitics
      set step [expr {[top_pin_latency $pin slow] - $latency}]
      incr count
    }

    # The buffer that drives the pin, if it is one of this chain.
    set last NULL
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal] && [string match ${inst_name}_clock_delay* [[$driver getInst] getName]]} {
        set last [$driver getInst]
      }
    }
    if {$last ne "NULL"} {
      set best ""
      foreach size $sizes {
        $last swapMaster [[ord::get_db] findMaster $size]
        estimate_parasitics -$parasitics
        set miss [expr {abs([top_pin_latency $pin slow] - $target)}]
        if {$best eq "" || $miss < $best_miss} {
          set best $size
          set best_miss $miss
        }
      }
      $last swapMaster [[ord::get_db] findMaster $best]
      estimate_parasitics -$parasitics
    }
    puts [format "Balance %s: %d buffers added, latency %.1f ps against %.1f" $name $count \
      [top_pin_latency $pin slow] $target]
  }
}
