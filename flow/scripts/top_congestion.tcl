# Wires across the spine, counted from the global route's guides: at the hub
# end and at the channel, the nets that cross a horizontal cut on each upright
# layer inside the spine, in the M7 strips over the partitions' spine edges,
# and on M7 over the partitions outside those strips, against the tracks there,
# with the far pair's nets among them. Returns the spine's layers whose wires
# at the hub end exceed their tracks.
proc top_report_congestion {guide_file report_file strip_width far_names} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]

  set spine_left 0
  set spine_right [[$block getDieArea] xMax]
  set bottoms {}
  set tops {}
  set outer_left [[$block getDieArea] xMax]
  set outer_right 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "tsu_port"} {
      continue
    }
    set box [$inst getBBox]
    set outer_left [expr {min($outer_left, [$box xMin])}]
    set outer_right [expr {max($outer_right, [$box xMax])}]
    if {[$inst getOrient] eq "MY"} {
      set spine_left [expr {max($spine_left, [$box xMax])}]
    } else {
      set spine_right [expr {min($spine_right, [$box xMin])}]
    }
    lappend bottoms [$box yMin]
    lappend tops [$box yMax]
  }
  set near_bottom [tcl::mathfunc::min {*}$bottoms]
  set far_bottom [tcl::mathfunc::max {*}$bottoms]
  set near_top [tcl::mathfunc::min {*}$tops]
  set strip [expr {round($strip_width * $dbu)}]
  set cuts [list hub [expr {$near_bottom + $dbu}] channel [expr {($near_top + $far_bottom) / 2}]]

  # AREAS: name, x from, x to, layers
  set areas [list \
    spine $spine_left $spine_right {M3 M5 M7} \
    strips [expr {$spine_left - $strip}] $spine_left {M7} \
    strips $spine_right [expr {$spine_right + $strip}] {M7} \
    over $outer_left [expr {$spine_left - $strip}] {M7} \
    over [expr {$spine_right + $strip}] $outer_right {M7}]

  set far [dict create]
  foreach name $far_names {
    dict set far $name 1
  }
  set crossing [dict create]
  set file [open $guide_file]
  set net ""
  while {[gets $file line] >= 0} {
    set words [split [string trim $line]]
    if {[llength $words] == 1 && $words ni {( )}} {
      set net [lindex $words 0]
      continue
    }
    if {[llength $words] != 5} {
      continue
    }
    lassign $words x1 y1 x2 y2 layer
    foreach {cut y} $cuts {
      if {$y1 >= $y || $y2 <= $y} {
        continue
      }
      foreach {area from to layers} $areas {
        if {$layer ni $layers || $x2 <= $from || $x1 >= $to} {
          continue
        }
        dict set crossing $cut,$area,$layer $net 1
      }
    }
  }
  close $file

  set report [open $report_file w]
  puts $report [format "%-8s %-7s %-5s %7s %7s %6s %9s" cut area layer wires tracks use "far pair"]
  set over {}
  set demand {}
  foreach {cut y} $cuts {
    set totals [dict create]
    foreach {area from to layers} $areas {
      foreach layer $layers {
        set pitch [[$tech findLayer $layer] getPitch]
        set tracks [expr {($to - $from) / $pitch}]
        set nets {}
        if {[dict exists $crossing $cut,$area,$layer]} {
          set nets [dict keys [dict get $crossing $cut,$area,$layer]]
        }
        set far_wires [llength [lmap net $nets { expr {[dict exists $far $net] ? $net : [continue]} }]]
        dict incr totals $area,$layer,tracks $tracks
        dict incr totals $area,$layer,wires [llength $nets]
        dict incr totals $area,$layer,far $far_wires
      }
    }
    foreach area {spine strips over} {
      foreach layer {M3 M5 M7} {
        if {![dict exists $totals $area,$layer,tracks]} {
          continue
        }
        set tracks [dict get $totals $area,$layer,tracks]
        set wires [dict get $totals $area,$layer,wires]
        set far_wires [dict get $totals $area,$layer,far]
        set line [format "%-8s %-7s %-5s %7d %7d %5.0f%% %9d" $cut $area $layer $wires $tracks \
          [expr {100.0 * $wires / max($tracks, 1)}] $far_wires]
        puts $report $line
        puts "Congestion $line"
        if {$cut eq "hub" && $area eq "spine"} {
          lappend demand "$layer $wires of $tracks ($far_wires far pair)"
          if {$wires > $tracks} {
            lappend over "$layer $wires of $tracks"
          }
        }
      }
    }
  }
  close $report
  puts "Hub end: spine demand [join $demand {, }]"
  return $over
}

# The flow stops where the spine's demand at the hub end exceeds its tracks.
proc top_check_hub_end {guide_file report_file strip_width far_names} {
  set over [top_report_congestion $guide_file $report_file $strip_width $far_names]
  if {[llength $over]} {
    error "spine over its tracks at the hub end: [join $over {, }]"
  }
}
