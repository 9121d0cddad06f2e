{
  "top": "bwr_top",
  "files": [
    "build/eco/src/rtl/bwr_pkg.sv",
    "build/eco/src/rtl/east_fifo.sv",
    "build/eco/src/rtl/admit.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/sram_64x64.sv",
    "build/eco/src/rtl/hold_buffer.sv",
    "build/eco/src/rtl/ingress.sv",
    "build/eco/src/rtl/bucket_bank.sv",
    "build/eco/src/rtl/meter_arbiter.sv",
    "build/eco/src/rtl/meter_bypass.sv",
    "build/eco/src/rtl/meter_charge.sv",
    "build/eco/src/rtl/meter_refill.sv",
    "build/eco/src/rtl/meter_refresh.sv",
    "build/eco/src/rtl/meter_sweep.sv",
    "build/eco/src/rtl/meter.sv",
    "build/eco/src/rtl/port_registers.sv",
    "build/eco/src/rtl/first_one.sv",
    "build/eco/src/rtl/round_robin.sv",
    "build/eco/src/rtl/queue_manager.sv",
    "build/eco/src/rtl/queue_status.sv",
    "build/eco/src/rtl/release_lane.sv",
    "build/eco/src/rtl/release_rule.sv",
    "build/eco/src/rtl/remeter.sv",
    "build/eco/src/rtl/sync_cell.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/ring_node.sv",
    "build/eco/src/rtl/bwr_port.sv",
    "build/eco/src/rtl/egress_credits.sv",
    "build/eco/src/rtl/sram_128x64.sv",
    "build/eco/src/rtl/scheduler_deficit.sv",
    "build/eco/src/rtl/scheduler_pick.sv",
    "build/eco/src/rtl/scheduler.sv",
    "build/eco/src/rtl/top_registers.sv",
    "build/eco/src/rtl/bwr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bwr_top_tb",
    "files": [
      "build/eco/src/tb/bwr_reference.sv",
      "build/eco/src/tb/bwr_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=ordering",
      "+test=meter",
      "+test=banks",
      "+test=scheduler",
      "+test=credits",
      "+test=ring",
      "+test=resets",
      "+test=relaxed",
      "+test=buckets",
      "+test=soak +seed=2",
      "+test=queues"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/src/tb/bwr_reference.sv",
  "macros": [
    "bwr_port",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": {
    "figure": "bench_port_headers_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Ingress Rate Control in Resilient Packet Rings"
    ]
  }
}
