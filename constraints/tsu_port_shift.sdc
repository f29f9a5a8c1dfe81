# Times in ps, capacitance in fF. Scan shift mode at 100 MHz.

# CLOCK
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# TEST CONTROLS
# Shift holds the scan enable and the test mode at 1, which opens every clock
# gate and selects the scan input of every scan flop.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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

# ALL PORTS (40% of the shift period)
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set data_inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 4000 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs

# The scan inputs reach the far pair over about 310 ps of top wire, which the
# top's own 40% leaves out, so the partition takes them at 44% (revision 2).
set_input_delay {*}$outside -max 4400 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
