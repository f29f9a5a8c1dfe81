--ignore-assertions
--top port_stamp_compare
port_stamp_compare.sv
top_timebus.v
port_rx_stamp.v
port_rx_stamp_mutant.v
port_stamp_add.v
port_stamp_add_mutant.v
tsu_clock_gate.v
ICGx1_ASAP7_75t_R.v
