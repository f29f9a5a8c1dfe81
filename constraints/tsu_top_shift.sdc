# Times in ps, capacitance in fF. Scan shift mode at 100 MHz on both clocks.

# CLOCKS
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_fabric -period 10000 [get_ports clk_fabric]
set_clock_uncertainty -setup 35 [get_clocks {clk_core clk_fabric}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_fabric}]

# TEST CONTROLS
# Shift holds the scan enable and the test mode at 1, which opens every clock
# gate, selects the scan input of every scan flop and lets the resets bypass
# their synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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

# FABRIC PORTS (40% of the shift period)
set fabric_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready scan_in[39]}]
set fabric_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp scan_out[39]}]
set_input_delay {*}$fabric -max 4000 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max 4000 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# CORE PORTS (40% of the shift period)
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 39} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_inputs [get_ports [concat $core_scan_in {mac*_rx_sof mac*_rx_event mac*_tx_sof mac*_tx_tag[*]
  mac*_rel_ready psr_valid psr_data[*] desc*_valid desc*_data[*] cmpl*_ready scan_en test_mode}]]
set core_outputs [get_ports [concat $core_scan_out {mac*_rel_valid mac*_rel_data[*] rxrec*_valid
  rxrec*_data[*] psr_ready desc*_ready cmpl*_valid cmpl*_data[*]}]]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# ASYNCHRONOUS RESETS
# Each reset is asserted asynchronously at its synchronizer, and in test mode
# it bypasses the synchronizer, so it has no clock at the port. The bound keeps
# it within 40% of the shift period, as the other ports.
set resets [get_ports {rst_core_n rst_fabric_n}]
set_max_delay -ignore_clock_latency 4000 -from $resets
set_false_path -hold -from $resets

# CLOCK DOMAIN CROSSINGS
# The AHB-Lite handshake and the reset status cross between the clocks through
# two-stage synchronizers, as in the functional mode, under the same bound.
set_max_delay -ignore_clock_latency 1176 -from [get_clocks clk_fabric] -to [get_clocks clk_core]
# Hold between unrelated clocks has no meaning; the bound above covers the crossing.
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]
# The acknowledge and its held read data, under the same bound.
set_max_delay -ignore_clock_latency 1176 -from [get_clocks clk_core] -to [get_clocks clk_fabric]
# Hold between unrelated clocks has no meaning; the bound above covers the crossing.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
