{
  "top": "dsl_ingress_fifo",
  "files": [
    "rtl/common/dsl_clock_gate.sv",
    "rtl/common/dsl_regfile_128x64.sv",
    "rtl/common/dsl_sync.sv",
    "rtl/engine/dsl_ingress_fifo.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "clk_fab",
      "period_ns": 1.333,
      "target_ns": 1.333
    }
  ],
  "reset": {
    "port": "fab_rst",
    "active": "high",
    "sync": true
  },
  "more_resets": [
    {
      "port": "core_rst",
      "active": "high",
      "sync": true
    }
  ],
  "bench": {
    "top": "dsl_ingress_fifo_tb",
    "files": [
      "rtl/common/dsl_reset_sync.sv",
      "rtl/engine/dsl_reset_ctrl.sv",
      "tb/dsl_ingress_fifo_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=full",
      "+test=rate",
      "+test=rate +core_ns=0.3",
      "+test=reset_core",
      "+test=reset_fab",
      "+test=reset_both",
      "+test=sweep",
      "+test=sweep +seed=2",
      "+test=random",
      "+test=random +seed=2",
      "+test=random +seed=3 +core_ns=2.0",
      "+test=halves"
    ]
  },
  "spec": "doc/spec.rst",
  "model": null,
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
