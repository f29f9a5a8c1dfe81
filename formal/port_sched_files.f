--ignore-assertions
--top port_sched_compare
port_sched_compare.sv
port_queue_select.sv
port_sched.v
port_sched_mutant.v
port_sched_queue.v
port_sched_queue_mutant.v
port_sched_late.v
port_sched_node.v
port_sched_pick.v
tsu_clock_gate.v
ICGx1_ASAP7_75t_R.v
