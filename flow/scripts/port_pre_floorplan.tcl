# The floorplan step repairs timing before it bars any cell, so bar them here.
set_dont_use $::env(DONT_USE_CELLS)

# SCAN FLOPS
# Swapped before the outline is sized, so that the outline counts them.
source $::env(PORT_SCRIPTS)/scan_swap.tcl

# OUTLINE
# The core holds the synthesized cells and SRAMs at the starting utilization,
# the given times as tall as wide, in whole sites and rows. The die adds the
# ring all round, which must itself be whole sites and rows.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site NULL
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
if {$site eq "NULL"} { error "no site $::env(PLACE_SITE) in the libraries" }
set site_width [$site getWidth]
set row_height [$site getHeight]

set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set utilization $::env(PORT_CORE_UTILIZATION)
set aspect $::env(PORT_CORE_ASPECT)
set core_area [expr {($cell_area + $sram_area) / $utilization}]
set width [expr {sqrt($core_area / $aspect)}]
set sites [expr {round($width * $dbu / $site_width)}]
set rows [expr {round($width * $aspect * $dbu / $row_height)}]
# A core fixed in the settings stands in place of the derived one, which is
# still printed.
if {$::env(PORT_CORE_SITES) ne "" && $::env(PORT_CORE_ROWS) ne ""} {
  puts "Outline: the synthesized area asks for $sites sites by $rows rows"
  set sites $::env(PORT_CORE_SITES)
  set rows $::env(PORT_CORE_ROWS)
}
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]

set ring [expr {round($::env(PORT_CORE_RING) * $dbu)}]
if {$ring % $site_width || $ring % $row_height} {
  error "ring of $::env(PORT_CORE_RING) um is not whole sites and rows"
}
set die_width [expr {$core_width + 2 * $ring}]
set die_height [expr {$core_height + 2 * $ring}]

proc microns {value dbu} { format %.3f [expr {$value / double($dbu)}] }
set ::env(CORE_AREA) [list [microns $ring $dbu] [microns $ring $dbu] [microns [expr {$ring + $core_width}] $dbu] \
  [microns [expr {$ring + $core_height}] $dbu]]
set ::env(DIE_AREA) [list 0 0 [microns $die_width $dbu] [microns $die_height $dbu]]

puts [format "Outline: cells %.1f um2 and SRAMs %.1f um2 at %.0f%%, core %s x %s um (%d sites by %d rows),\
 %.1f%% utilization, %.3f tall; die %s x %s um, %.1f um2" \
  $cell_area $sram_area [expr {100 * $utilization}] [microns $core_width $dbu] [microns $core_height $dbu] $sites $rows \
  [expr {100 * ($cell_area + $sram_area) * $dbu * $dbu / $core_width / $core_height}] \
  [expr {double($core_height) / $core_width}] [microns $die_width $dbu] [microns $die_height $dbu] \
  [expr {double($die_width) * $die_height / $dbu / $dbu}]]
