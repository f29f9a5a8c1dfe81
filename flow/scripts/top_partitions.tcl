# SLOTS
# Each partition takes the slot that the settings give it. Every tsu_port
# instance of the netlist must have a slot, and every slot an instance.
set slotted {}
foreach {name column row} $::env(TOP_SLOTS) {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne "tsu_port"} {
    utl::error FLW 2 "Slot $column $row names $name, which is no tsu_port instance"
  }
  if {$column eq "left"} {
    set x $left_x
    set orientation MY
  } else {
    set x $right_x
    set orientation R0
  }
  if {$row eq "near"} {
    set y $near_y
  } else {
    set y $far_y
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  lappend slotted $name
  puts [format "%s %s %s at %.3f %.3f %s" $name $column $row $x $y $orientation]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tsu_port" && [$inst getName] ni $slotted} {
    utl::error FLW 3 "Partition [$inst getName] has no slot"
  }
}
