# The hub-end check on a copy of a global route's guides with probe nets added
# across the hub end in the spine on M3, one for each M3 track there, so that
# the spine's M3 must exceed its tracks and M5 and M7 stay as routed. Reads
# HUB_DB, HUB_GUIDE and HUB_FAR_NETS, and writes the copy and the report into
# HUB_OUT.
read_db $::env(HUB_DB)
source flow/scripts/top_congestion.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SPINE AND HUB END
set spine_left 0
set spine_right [[$block getDieArea] xMax]
set near_bottom [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tsu_port"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set spine_left [expr {max($spine_left, [$box xMax])}]
  } else {
    set spine_right [expr {min($spine_right, [$box xMin])}]
  }
  set near_bottom [expr {min($near_bottom, [$box yMin])}]
}
set pitch [[[ord::get_db_tech] findLayer M3] getPitch]
set probes [expr {($spine_right - $spine_left) / $pitch}]

# PROBES
set input [open $::env(HUB_GUIDE)]
set guides [read $input]
close $input
set middle [expr {($spine_left + $spine_right) / 2}]
for {set index 0} {$index < $probes} {incr index} {
  append guides "hub_probe_$index\n(\n$middle [expr {$near_bottom - 2 * $dbu}] [expr {$middle + $pitch}]\
    [expr {$near_bottom + 4 * $dbu}] M3\n)\n"
}
set output [open $::env(HUB_OUT)/5_1_final.guide w]
puts -nonewline $output $guides
close $output
puts "Hub probes: $probes on M3 in the spine"

set input [open $::env(HUB_FAR_NETS)]
set far_names [split [string trim [read $input]] \n]
close $input
top_check_hub_end $::env(HUB_OUT)/5_1_final.guide $::env(HUB_OUT)/spine_use.rpt $::env(TOP_DROP_STRIP_WIDTH) \
  $far_names
