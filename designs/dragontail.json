{
  "top": "dragontail",
  "files": [
    "rtl/dragontail_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/enable_join.sv",
    "rtl/reset_sync.sv",
    "rtl/book_sram.sv",
    "rtl/level_update.sv",
    "rtl/delta_queue.sv",
    "rtl/issue.sv",
    "rtl/conflate.sv",
    "rtl/tier_fifo.sv",
    "rtl/tier_out.sv",
    "rtl/shard.sv",
    "rtl/clock_reset.sv",
    "rtl/ingress.sv",
    "rtl/merge.sv",
    "rtl/counters.sv",
    "rtl/axi_regs.sv",
    "rtl/dragontail.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dragontail_tb",
    "files": [
      "tb/book_model.sv",
      "tb/dragontail_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=rotation",
      "+test=conflate",
      "+test=republish",
      "+test=backpressure",
      "+test=resync +five_again=backlog",
      "+test=errors",
      "+test=reset",
      "+test=reset +seed=2",
      "+test=registers +then=axi_reset_write",
      "+test=idle"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/book_model.sv",
  "macros": [
    "fakeram7_64x256",
    "shard"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dragontail.mk",
    "sdc": [
      "constraints/dragontail_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
