{
  "top": "tsu_top",
  "files": [
    "rtl/common/tsu_clock_gate.v",
    "rtl/common/tsu_reset_sync.v",
    "rtl/common/tsu_sram_256x128.v",
    "rtl/common/tsu_sram_256x64.v",
    "rtl/common/tsu_sync.v",
    "rtl/port/port_cmpl.v",
    "rtl/port/port_enqueue.v",
    "rtl/port/port_regs.v",
    "rtl/port/port_ring_bank.v",
    "rtl/port/port_rx_stamp.v",
    "rtl/port/port_samples.v",
    "rtl/port/port_sched.v",
    "rtl/port/port_sched_late.v",
    "rtl/port/port_sched_node.v",
    "rtl/port/port_sched_pick.v",
    "rtl/port/port_sched_queue.v",
    "rtl/port/port_stamp_add.v",
    "rtl/port/port_tx_stamp.v",
    "rtl/port/tsu_port.v",
    "rtl/top/top_ahb.v",
    "rtl/top/top_ahb_core.v",
    "rtl/top/top_ahb_fabric.v",
    "rtl/top/top_regs.v",
    "rtl/top/top_reset.v",
    "rtl/top/top_servo.v",
    "rtl/top/top_servo_mult.v",
    "rtl/top/top_servo_samples.v",
    "rtl/top/top_timebus.v",
    "rtl/top/top_timer.v",
    "rtl/top/tsu_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "clk_fabric",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tsu_tb",
    "files": [
      "tb/tsu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=skew",
      "+test=queues",
      "+test=completions",
      "+test=drop_count",
      "+test=drop_count +seed=2 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=servo",
      "+test=registers",
      "+test=resets",
      "+test=ring",
      "+test=resets +seed=2 +verilator+rand+reset+2 +verilator+seed+7"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tsu_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "tsu_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tsu_top/settings.mk",
    "sdc": [
      "constraints/tsu_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_release_mps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
