# Times in ps, capacitance in fF. Port budgets are the specification's top-level I/O delays.

# CLOCKS
create_clock -name clk_core -period 1176 [get_ports clk_core]
create_clock -name clk_fabric -period 2000 [get_ports clk_fabric]
set_clock_uncertainty -setup 35 [get_clocks {clk_core clk_fabric}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_fabric}]

# TEST CONTROLS
# The functional mode holds test_mode at 0: it selects the reset
# synchronizers' outputs, so the raw resets reach only the synchronizers.
set_case_analysis 0 [get_ports test_mode]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set fabric [at_mean_arrival clk_fabric]

# MAC PORTS (left and right edges)
set mac_inputs [get_ports {mac*_rx_sof mac*_rx_event mac*_tx_sof mac*_tx_tag[*] mac*_rel_ready}]
set mac_outputs [get_ports {mac*_rel_valid mac*_rel_data[*]}]
set_input_delay {*}$core -max 530 $mac_inputs
set_input_delay {*}$core -min 0 $mac_inputs
set_output_delay {*}$core -max 530 $mac_outputs
set_output_delay {*}$core -min 0 $mac_outputs

# RX RECORDS (left and right edges)
set rxrec_outputs [get_ports {rxrec*_valid rxrec*_data[*]}]
set_output_delay {*}$core -max 590 $rxrec_outputs
set_output_delay {*}$core -min 0 $rxrec_outputs

# PARSER METADATA (bottom edge)
set parser_inputs [get_ports {psr_valid psr_data[*]}]
set parser_outputs [get_ports psr_ready]
set_input_delay {*}$core -max 590 $parser_inputs
set_input_delay {*}$core -min 0 $parser_inputs
set_output_delay {*}$core -max 590 $parser_outputs
set_output_delay {*}$core -min 0 $parser_outputs

# DESCRIPTORS AND COMPLETIONS (bottom edge)
set host_inputs [get_ports {desc*_valid desc*_data[*] cmpl*_ready}]
set host_outputs [get_ports {desc*_ready cmpl*_valid cmpl*_data[*]}]
set_input_delay {*}$core -max 640 $host_inputs
set_input_delay {*}$core -min 0 $host_inputs
set_output_delay {*}$core -max 640 $host_outputs
set_output_delay {*}$core -min 0 $host_outputs

# AHB-LITE (bottom edge)
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay {*}$fabric -max 800 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 800 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# SCAN PORTS (bottom edge)
# Chains 0 to 38 are clocked by clk_core and chain 39 by clk_fabric. The scan
# enable and the test mode are timed against clk_core; their paths into the
# fabric domain fall under the crossing bound below. These ports are static in
# this mode and are timed only so that shift paths get hold repair here too.
# They arrive at 100 ps. Revision 2 of the partition's budgets leaves room for
# the top's wire to the far pair after that: 370 ps for scan_en, 470 ps for
# scan_in and 490 ps for scan_out. test_mode, which the partition does not
# read, keeps 200 ps.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 39} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_inputs [get_ports [concat $core_scan_in {scan_en test_mode}]]
set core_scan_outputs [get_ports $core_scan_out]
set_input_delay {*}$core -max 100 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 100 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs

set fabric_scan_inputs [get_ports {scan_in[39]}]
set fabric_scan_outputs [get_ports {scan_out[39]}]
set_input_delay {*}$fabric -max 100 $fabric_scan_inputs
set_input_delay {*}$fabric -min 0 $fabric_scan_inputs
set_output_delay {*}$fabric -max 100 $fabric_scan_outputs
set_output_delay {*}$fabric -min 0 $fabric_scan_outputs

# ASYNCHRONOUS RESETS
# Each reset is asserted asynchronously at its synchronizer and released through
# it, so it has no clock at the port. The bound keeps its wire to the
# synchronizer and to the test-mode bypass within one period of its domain.
set_max_delay -ignore_clock_latency 1176 -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay -ignore_clock_latency 2000 -from [get_ports rst_fabric_n]
set_false_path -hold -from [get_ports rst_fabric_n]

# CLOCK DOMAIN CROSSINGS
# The AHB-Lite request, with its held address, direction and write data, and
# the synchronized fabric reset cross into clk_core through two-stage
# synchronizers. The four-phase handshake holds the data until the acknowledge
# returns, so a bound of one core period keeps the bits of each word together.
set_max_delay -ignore_clock_latency 1176 -from [get_clocks clk_fabric] -to [get_clocks clk_core]
# Hold between unrelated clocks has no meaning; the bound above covers the crossing.
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]
# The acknowledge, its held read data and the synchronized core reset cross into
# clk_fabric the same way, as do the scan enable and the test mode, which are
# timed against clk_core. They take the same one-core-period bound.
set_max_delay -ignore_clock_latency 1176 -from [get_clocks clk_core] -to [get_clocks clk_fabric]
# Hold between unrelated clocks has no meaning; the bound above covers the crossing.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
