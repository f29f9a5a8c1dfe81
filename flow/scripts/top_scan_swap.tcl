# Replace the top's own rising-edge flops by their scan twins of the same drive
# and threshold. SDFH has only QN, like the DFFHQN that it replaces, so the
# stored value keeps its polarity. The reset synchronizers' flops have an
# asynchronous reset, which no scan flop has, and stay as they are. The scan
# inputs stay open until the chains are stitched by location.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set kept {}
set refused {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || ![regexp {^DFF} $name]} {
    continue
  }
  if {[regexp {^DFFASRHQN} $name]} {
    lappend kept [$inst getName]
    continue
  }
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_([A-Z]+)$} $name -> drive flavour]} {
    lappend refused "[$inst getName] ($name)"
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$twin eq "NULL"} {
    lappend refused "[$inst getName] ($name, no twin)"
    continue
  }

  set instance_name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $instance_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}

puts "Scan swap: $swapped flops replaced by SDFH, [llength $kept] reset synchronizer flops kept: $kept"
if {[llength $refused]} {
  puts "Scan swap: no scan twin for [llength $refused] flops: [lrange $refused 0 9]"
  error "flops without a scan twin remain"
}
