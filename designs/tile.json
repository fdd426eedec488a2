{
  "top": "dsl_tile",
  "files": [
    "rtl/common/dsl_pkg.sv",
    "rtl/common/dsl_clock_gate.sv",
    "rtl/tile/dsl_tile.sv",
    "rtl/tile/dsl_tile_lane.sv",
    "rtl/tile/dsl_tile_multiplier.sv",
    "rtl/tile/dsl_tile_product.sv",
    "rtl/tile/dsl_tile_projector.sv",
    "rtl/tile/dsl_tile_reconstruct.sv",
    "rtl/tile/dsl_tile_round.sv",
    "rtl/tile/dsl_tile_sequencer.sv",
    "rtl/tile/dsl_tile_turn.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dsl_engine_tb",
    "files": [
      "rtl/common/dsl_regfile_128x64.sv",
      "rtl/common/dsl_reset_sync.sv",
      "rtl/common/dsl_sram_256x128.sv",
      "rtl/common/dsl_sync.sv",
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
      "rtl/engine/dsl_twist.sv",
      "tb/dsl_model_pkg.sv",
      "tb/dsl_engine_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_tile_0",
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
      "+test=random +seed=2",
      "+test=reset_both +seed=3",
      "+test=reset_shift"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/dsl_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile/setup.tcl",
    "sdc": [
      "constraints/tile_func.sdc"
    ]
  },
  "goal": {
    "figure": "utilisation_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
