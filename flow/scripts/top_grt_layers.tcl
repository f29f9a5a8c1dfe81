# GLOBAL ROUTE LAYERS
set_routing_layers -clock M4-$::env(TOP_MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(TOP_MIN_ROUTING_LAYER)-$::env(TOP_MAX_ROUTING_LAYER) \
  $::env(TOP_GRT_ADJUSTMENT)

# Each wire that drops from M7 onto a partition's M6 pin ends in the drop
# strip, and the detailed router fits fewer of them than the strip has
# tracks: in run t12j it left 10,053 M7 shorts in the strips, where the global
# route had put 130% of their tracks. The global router is held to a share of
# the strips' M7, so that it sends the far pair's wires over the partitions
# and the rest through the spine.
# The region stops four global-route cells short of the partition's ends, since
# a cell that reaches past the outline carries the turns into the strip from
# the hub strip, the channel or the margin above, and held back there it
# overflowed by one wire in five cells (trial t12i2).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip [expr {round($::env(TOP_DROP_STRIP_WIDTH) * $dbu)}]
set inset [expr {round(2.4 * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tsu_port"} {
    continue
  }
  set box [$inst getBBox]
  set low [expr {[$box yMin] + $inset}]
  set high [expr {[$box yMax] - $inset}]
  if {[$inst getOrient] eq "MY"} {
    set region [list [expr {[$box xMax] - $strip}] $low [$box xMax] $high]
  } else {
    set region [list [$box xMin] $low [expr {[$box xMin] + $strip}] $high]
  }
  set_global_routing_region_adjustment [lmap value $region { expr {$value / double($dbu)} }] \
    -layer M7 -adjustment $::env(TOP_STRIP_ADJUSTMENT)
}
