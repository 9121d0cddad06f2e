{
  "top": "bwr_top",
  "files": [
    "rtl/bwr_pkg.sv",
    "rtl/east_fifo.sv",
    "rtl/admit.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_64x64.sv",
    "rtl/hold_buffer.sv",
    "rtl/ingress.sv",
    "rtl/bucket_bank.sv",
    "rtl/meter_arbiter.sv",
    "rtl/meter_bypass.sv",
    "rtl/meter_charge.sv",
    "rtl/meter_refill.sv",
    "rtl/meter_refresh.sv",
    "rtl/meter_sweep.sv",
    "rtl/meter.sv",
    "rtl/port_registers.sv",
    "rtl/first_one.sv",
    "rtl/round_robin.sv",
    "rtl/queue_manager.sv",
    "rtl/queue_status.sv",
    "rtl/release_lane.sv",
    "rtl/release_rule.sv",
    "rtl/remeter.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_node.sv",
    "rtl/bwr_port.sv",
    "rtl/egress_credits.sv",
    "rtl/sram_128x64.sv",
    "rtl/scheduler_deficit.sv",
    "rtl/scheduler_pick.sv",
    "rtl/scheduler.sv",
    "rtl/top_registers.sv",
    "rtl/bwr_top.sv"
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
      "tb/bwr_reference.sv",
      "tb/bwr_top_tb.sv"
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
  "model": "tb/bwr_reference.sv",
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
