{
  "top": "dsl_engine",
  "files": [
    "rtl/common/dsl_pkg.sv",
    "rtl/common/dsl_clock_gate.sv",
    "rtl/engine_rf64/dsl_regfile_128x64.sv",
    "rtl/common/dsl_reset_sync.sv",
    "rtl/common/dsl_sram_256x128.sv",
    "rtl/common/dsl_sync.sv",
    "rtl/tile/dsl_tile.sv",
    "rtl/tile/dsl_tile_lane.sv",
    "rtl/tile/dsl_tile_multiplier.sv",
    "rtl/tile/dsl_tile_product.sv",
    "rtl/tile/dsl_tile_projector.sv",
    "rtl/tile/dsl_tile_reconstruct.sv",
    "rtl/tile/dsl_tile_round.sv",
    "rtl/tile/dsl_tile_sequencer.sv",
    "rtl/tile/dsl_tile_turn.sv",
    "rtl/engine/dsl_address_generator.sv",
    "rtl/engine/dsl_crossbar.sv",
    "rtl/engine/dsl_egress_feeder.sv",
    "rtl/engine/dsl_egress_fifo.sv",
    "rtl/engine/dsl_engine.sv",
    "rtl/engine/dsl_gather.sv",
    "rtl/engine/dsl_gather_control.sv",
    "rtl/engine/dsl_ingress_feeder.sv",
    "rtl/engine/dsl_ingress_fifo.sv",
    "rtl/engine/dsl_link_feeder.sv",
    "rtl/engine/dsl_reset_ctrl.sv",
    "rtl/engine/dsl_sum.sv",
    "rtl/engine/dsl_twist.sv"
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
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dsl_engine_tb",
    "files": [
      "tb/dsl_model_pkg.sv",
      "tb/dsl_engine_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=conflict",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_fab",
      "+test=reset_both",
      "+test=reload",
      "+test=config",
      "+test=random",
      "+test=select",
      "+test=reset_shift",
      "+test=long_done"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/dsl_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64",
    "dsl_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/engine_rf64/setup.tcl",
    "sdc": [
      "constraints/engine_func.sdc"
    ]
  },
  "goal": {
    "figure": "site_cycles_times_multipliers",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
