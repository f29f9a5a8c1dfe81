--ignore-assertions
--top port_enqueue_compare
port_enqueue_compare.sv
port_enqueue.v
port_enqueue_mutant.v
port_ring_bank.v
port_sched_late.v
port_formal_sram.v
tsu_clock_gate.v
ICGx1_ASAP7_75t_R.v
