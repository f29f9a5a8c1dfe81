--ignore-assertions
--top port_sched
port_sched.v
port_sched_queue.v
port_sched_late.v
port_sched_node.v
port_sched_pick.v
tsu_clock_gate.v
ICGx1_ASAP7_75t_R.v
