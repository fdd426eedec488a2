{
  "top": "dsl_engine",
  "files": [
    "build/eco2/src/rtl/common/dsl_pkg.sv",
    "build/eco2/src/rtl/common/dsl_clock_gate.sv",
    "build/eco2/src/rtl/common/dsl_regfile_128x64.sv",
    "build/eco2/src/rtl/common/dsl_reset_sync.sv",
    "build/eco2/src/rtl/common/dsl_sram_256x128.sv",
    "build/eco2/src/rtl/common/dsl_sync.sv",
    "build/eco2/src/rtl/tile/dsl_tile.sv",
    "build/eco2/src/rtl/tile/dsl_tile_lane.sv",
    "build/eco2/src/rtl/tile/dsl_tile_multiplier.sv",
    "build/eco2/src/rtl/tile/dsl_tile_product.sv",
    "build/eco2/src/rtl/tile/dsl_tile_projector.sv",
    "build/eco2/src/rtl/tile/dsl_tile_reconstruct.sv",
    "build/eco2/src/rtl/tile/dsl_tile_round.sv",
    "build/eco2/src/rtl/tile/dsl_tile_sequencer.sv",
    "build/eco2/src/rtl/tile/dsl_tile_turn.sv",
    "build/eco2/src/rtl/engine/dsl_address_generator.sv",
    "build/eco2/src/rtl/engine/dsl_crossbar.sv",
    "build/eco2/src/rtl/engine/dsl_egress_feeder.sv",
    "build/eco2/src/rtl/engine/dsl_egress_fifo.sv",
    "build/eco2/src/rtl/engine/dsl_engine.sv",
    "build/eco2/src/rtl/engine/dsl_gather.sv",
    "build/eco2/src/rtl/engine/dsl_gather_control.sv",
    "build/eco2/src/rtl/engine/dsl_ingress_feeder.sv",
    "build/eco2/src/rtl/engine/dsl_ingress_fifo.sv",
    "build/eco2/src/rtl/engine/dsl_link_feeder.sv",
    "build/eco2/src/rtl/engine/dsl_reset_ctrl.sv",
    "build/eco2/src/rtl/engine/dsl_sum.sv",
    "build/eco2/src/rtl/engine/dsl_twist.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.889,
      "target_ns": 0.889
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
      "build/eco2/src/tb/dsl_model_pkg.sv",
      "build/eco2/src/tb/dsl_engine_tb.sv"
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
  "model": "build/eco2/src/tb/dsl_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "dsl_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/engine/setup.tcl",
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
