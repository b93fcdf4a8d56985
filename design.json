{
  "top": "rce",
  "files": [
    "rtl/rce_pkg.sv",
    "rtl/rce_sync.sv",
    "rtl/rce_clock_gate.sv",
    "rtl/rce_sram_256x64.sv",
    "rtl/rce_passthru.sv",
    "rtl/rce_write_buffer.sv",
    "rtl/rce_intake.sv",
    "rtl/rce_tracker.sv",
    "rtl/rce_sender_state.sv",
    "rtl/rce_round_robin.sv",
    "rtl/rce_active_entry.sv",
    "rtl/rce_pending_set.sv",
    "rtl/rce_grant_output.sv",
    "rtl/rce_grant_sched.sv",
    "rtl/rce_ack_builder.sv",
    "rtl/rce.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "dp_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "dp_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rce_tb",
    "files": [
      "model/rce_ref.sv",
      "tb/rce_link_check.sv",
      "tb/rce_passthru_check.sv",
      "tb/rce_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 8,
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=hazards",
      "+test=config",
      "+test=window",
      "+test=backpressure",
      "+test=overflow",
      "+test=single",
      "+test=passthru",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rce_ref.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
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
