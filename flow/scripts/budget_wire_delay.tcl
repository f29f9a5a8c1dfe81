# Repeated top-level wire delay at the slow corner, for the port budgets.
# Chains of repeaters are placed along straight lines of 1 mm, one chain for
# each repeater and spacing, and their wire is estimated on one routing layer.
# Run from the project's root: openroad -exit flow/scripts/budget_wire_delay.tcl
# Results go to build/port/wire/.

set platform $::env(FLOW_HOME)/platforms/asap7
set out build/port/wire
file mkdir $out

set length_um 1000.0
set layer M7
set repeaters {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set register DFFHQNx2_ASAP7_75t_L
set spacings {50 100 150 200 250}

# CHAINS NETLIST
set chains {}
set netlist [open $out/chains.v w]
puts $netlist "module chains ("
set ports {}
foreach cell $repeaters {
  foreach spacing $spacings {
    set name c[llength $chains]
    lappend chains [list $name $cell $spacing [expr {int($length_um / $spacing)}]]
    lappend ports "input ${name}_a" "output ${name}_y"
  }
}
lappend ports "input clk" "input d" "output q"
puts $netlist "  [join $ports ",\n  "]);"
puts $netlist "  wire qn;"
puts $netlist "  $register launch (.CLK(clk), .D(d), .QN(qn));"
puts $netlist "  BUFx4_ASAP7_75t_L out (.A(qn), .Y(q));"
foreach chain $chains {
  lassign $chain name cell spacing count
  for {set i 0} {$i <= $count} {incr i} { puts $netlist "  wire ${name}_n$i;" }
  puts $netlist "  assign ${name}_n0 = ${name}_a;"
  for {set i 0} {$i < $count} {incr i} {
    puts $netlist "  $cell ${name}_r$i (.A(${name}_n$i), .Y(${name}_n[expr {$i + 1}]));"
  }
  puts $netlist "  assign ${name}_y = ${name}_n$count;"
}
puts $netlist "endmodule"
close $netlist

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_verilog $out/chains.v
link_design chains

set row_pitch 10.8
set height [expr {[llength $chains] * $row_pitch + 10}]
initialize_floorplan -die_area "0 0 [expr {$length_um + 20}] $height" \
  -core_area "5 5 [expr {$length_um + 15}] [expr {$height - 5}]" -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
source $platform/setRC.tcl
set_wire_rc -signal -layer $layer

# PLACE REPEATERS EVENLY
set block [ord::get_db_block]
set row 0
foreach chain $chains {
  lassign $chain name cell spacing count
  set y [expr {5.4 + $row * $row_pitch}]
  for {set i 0} {$i < $count} {incr i} {
    set inst [$block findInst ${name}_r$i]
    $inst setLocation [expr {int((10 + ($i + 0.5) * $spacing) * 1000)}] [expr {int($y * 1000)}]
    $inst setPlacementStatus PLACED
  }
  place_pin -pin_name ${name}_a -layer M4 -location [list 5 [expr {$y + 0.5}]] -pin_size {0.024 0.024}
  place_pin -pin_name ${name}_y -layer M4 -location [list [expr {$length_um + 15}] [expr {$y + 0.5}]] -pin_size {0.024 0.024}
  incr row
}

place_pin -pin_name clk -layer M4 -location {5 1} -pin_size {0.024 0.024}
place_pin -pin_name d -layer M4 -location {5 2} -pin_size {0.024 0.024}
place_pin -pin_name q -layer M4 -location {5 3} -pin_size {0.024 0.024}
[$block findInst launch] setLocation 6000 0
[$block findInst out] setLocation 8000 0

create_clock -name virtual -period 2000
create_clock -name clk -period 2000 [get_ports clk]
set_input_delay 0 -clock virtual [get_ports *_a]
set_output_delay 0 -clock virtual [get_ports *_y]
set_input_delay 0 -clock clk [get_ports d]
set_output_delay 0 -clock clk [get_ports q]
set_load 5 [all_outputs]
foreach chain $chains {
  lassign $chain name cell
  set_driving_cell -lib_cell $cell -pin Y [get_ports ${name}_a]
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk d}]
estimate_parasitics -placement

set report [open $out/wire_delay.txt w]
puts $report [format "%-22s %10s %10s" repeater spacing_um ps_per_mm]
foreach chain $chains {
  lassign $chain name cell spacing count
  set path [lindex [find_timing_paths -path_delay max -to [get_ports ${name}_y]] 0]
  set delay [sta::time_sta_ui [[$path path] arrival]]
  puts $report [format "%-22s %10d %10.1f" $cell $spacing [expr {$delay * 1000.0 / $length_um}]]
}

# REGISTER AT A PORT
set launch [lindex [find_timing_paths -path_delay max -from [get_pins launch/CLK] -through [get_pins launch/QN]] 0]
set clock_to_q [sta::time_sta_ui [[$launch path] arrival]]
set check [lindex [find_timing_paths -path_delay max -to [get_pins launch/D]] 0]
set setup [expr {2000.0 - [sta::time_sta_ui [$check data_required_time]]}]
puts $report [format "%s clock to output, with a BUFx4 load: %.1f ps" $register $clock_to_q]
puts $report [format "%s setup, D driven by a BUFx4: %.1f ps" $register $setup]
close $report
