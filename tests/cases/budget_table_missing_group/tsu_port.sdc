# Times in ps, capacitance in fF. Port budgets are derived in the budgets document.

# CLOCK
create_clock -name clk_core -period 1176 [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they carry 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_*]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# MAC INTERFACE (outer edge)
set mac_inputs [get_ports {mac_rx_sof mac_rx_event mac_tx_sof mac_tx_tag[*] mac_rel_ready}]
set mac_outputs [get_ports {mac_rel_valid mac_rel_data[*]}]
set_input_delay {*}$outside -max 600 $mac_inputs
set_input_delay {*}$outside -min 0 $mac_inputs
set_output_delay {*}$outside -max 600 $mac_outputs
set_output_delay {*}$outside -min 0 $mac_outputs

# RX RECORD (outer edge)
set rxrec_outputs [get_ports {rxrec_valid rxrec_data[*]}]
set_output_delay {*}$outside -max 660 $rxrec_outputs
set_output_delay {*}$outside -min 0 $rxrec_outputs

# DESCRIPTORS AND COMPLETIONS (spine edge, host engine at the bottom of the die)
set host_inputs [get_ports {desc_valid desc_data[*] cmpl_ready}]
set host_outputs [get_ports {desc_ready cmpl_valid cmpl_data[*]}]
set_input_delay {*}$outside -max 840 $host_inputs
set_input_delay {*}$outside -min 0 $host_inputs
set_output_delay {*}$outside -max 840 $host_outputs
set_output_delay {*}$outside -min 0 $host_outputs

# TIME BUS (spine edge, from the top's last time bus stage)
set time_inputs [get_ports {tb_time[*]}]
set_input_delay {*}$outside -max 170 $time_inputs
set_input_delay {*}$outside -min 0 $time_inputs

# REGISTER WRITE AND RESET (spine edge, from top registers in the hub)
set register_inputs [get_ports {reg_wr_valid reg_wr_addr[*] reg_wr_data[*] rst_n}]
set_input_delay {*}$outside -max 270 $register_inputs
set_input_delay {*}$outside -min 0 $register_inputs

# SERVO SAMPLES AND EVENTS (spine edge, to top registers in the hub)
set servo_outputs [get_ports {smp_valid smp_data[*] evt_desc_drop evt_cmpl_drop}]
set_output_delay {*}$outside -max 190 $servo_outputs
set_output_delay {*}$outside -min 0 $servo_outputs

# SCAN PORTS (spine edge, static in this mode)
# scan_en and test_mode stay free here, so that shift paths are timed and get
# hold repair in the functional mode too; the shift mode holds them by case analysis.
set scan_inputs [get_ports {scan_en test_mode scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max 200 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 200 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
