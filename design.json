{
  "top": "oban_rcd",
  "files": [
    "rtl/oban_pkg.sv",
    "rtl/oban_clock_gate.sv",
    "rtl/oban_sync.sv",
    "rtl/oban_reset_sync.sv",
    "rtl/oban_win_ram.sv",
    "rtl/oban_ring_ram.sv",
    "rtl/oban_intake.sv",
    "rtl/oban_window.sv",
    "rtl/oban_scheduler.sv",
    "rtl/oban_tracker.sv",
    "rtl/oban_replay.sv",
    "rtl/oban_aligner.sv",
    "rtl/oban_ahb.sv",
    "rtl/oban_csr_bridge.sv",
    "rtl/oban_csr.sv",
    "rtl/oban_rcd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "fab_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "oban_rcd_tb",
    "files": [
      "models/fakeregfile_128x64.v",
      "models/fakeram7_256x256.v",
      "tb/oban_ref_pkg.sv",
      "tb/oban_rcd_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=window",
      "+test=ring",
      "+test=groups",
      "+test=verdicts",
      "+test=ahb",
      "+test=core_reset",
      "+test=fab_reset",
      "+test=errors",
      "+test=age_wait",
      "+test=reenable"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/oban_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/oban_rcd_func.sdc"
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
