{
  "top": "dnr_tile",
  "files": [
    "build/dnr_tile4/eco/src/rtl/dnr_pkg.sv",
    "build/dnr_tile4/eco/src/rtl/dnr_buffer_ctrl.sv",
    "build/dnr_tile4/eco/src/rtl/dnr_clock_gate.sv",
    "build/dnr_tile4/eco/src/rtl/dnr_egress.sv",
    "build/dnr_tile4/eco/src/rtl/dnr_fifo.sv",
    "build/dnr_tile4/eco/src/rtl/dnr_front_reciprocal.sv",
    "build/dnr_tile4/eco/src/rtl/dnr_front_to_fixed.sv",
    "build/dnr_tile4/eco/src/rtl/dnr_front_to_half.sv",
    "build/dnr_tile4/eco/src/rtl/dnr_ingress.sv",
    "build/dnr_tile4/eco/src/rtl/dnr_lane.sv",
    "build/dnr_tile4/eco/src/rtl/dnr_lane_fp16_fix.sv",
    "build/dnr_tile4/eco/src/rtl/dnr_lane_reciprocal.sv",
    "build/dnr_tile4/eco/src/rtl/dnr_lane_sklansky_add.sv",
    "build/dnr_tile4/eco/src/rtl/dnr_metal_revision.sv",
    "build/dnr_tile4/eco/src/rtl/dnr_norm_quotient.sv",
    "build/dnr_tile4/eco/src/rtl/dnr_norm_reciprocal.sv",
    "build/dnr_tile4/eco/src/rtl/dnr_normalize.sv",
    "build/dnr_tile4/eco/src/rtl/dnr_ring_node.sv",
    "build/dnr_tile4/eco/src/rtl/dnr_ring_sync_core.sv",
    "build/dnr_tile4/eco/src/rtl/dnr_sequencer.sv",
    "build/dnr_tile4/eco/src/rtl/dnr_sram_256x128.sv",
    "build/dnr_tile4/eco/src/rtl/dnr_sram_256x256.sv",
    "build/dnr_tile4/eco/src/rtl/dnr_sync.sv",
    "build/dnr_tile4/eco/src/rtl/dnr_temporal.sv",
    "build/dnr_tile4/eco/src/rtl/dnr_variance.sv",
    "build/dnr_tile4/eco/src/rtl/dnr_window.sv",
    "build/dnr_tile4/eco/src/rtl/dnr_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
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
  "defines": [
    "DNR_LANES=4"
  ],
  "bench": {
    "top": "dnr_tile_tb",
    "files": [
      "build/dnr_tile4/eco/src/tb/dnr_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=idle +seed=2",
      "+test=quarter +seed=3",
      "+test=backpressure +seed=4",
      "+test=ring +seed=5",
      "+test=review +seed=6",
      "+test=reset_core +seed=7",
      "+test=reset_ring +seed=8",
      "+test=reset_both +seed=9",
      "+test=sweep_capture +seed=10",
      "+test=sweep_done +seed=11",
      "+test=build_register,ingress_start +seed=12"
    ],
    "defines": [
      "DNR_LANES=4"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dnr_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/dnr_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": "tile_cycle_margin",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
