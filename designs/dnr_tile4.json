{
  "top": "dnr_tile",
  "files": [
    "rtl/dnr_pkg.sv",
    "rtl/dnr_buffer_ctrl.sv",
    "rtl/dnr_clock_gate.sv",
    "rtl/dnr_egress.sv",
    "rtl/dnr_fifo.sv",
    "rtl/dnr_front_reciprocal.sv",
    "rtl/dnr_front_to_fixed.sv",
    "rtl/dnr_front_to_half.sv",
    "rtl/dnr_ingress.sv",
    "rtl/dnr_lane.sv",
    "rtl/dnr_lane_fp16_fix.sv",
    "rtl/dnr_lane_reciprocal.sv",
    "rtl/dnr_lane_sklansky_add.sv",
    "rtl/dnr_norm_quotient.sv",
    "rtl/dnr_norm_reciprocal.sv",
    "rtl/dnr_normalize.sv",
    "rtl/dnr_ring_node.sv",
    "rtl/dnr_ring_sync_core.sv",
    "rtl/dnr_sequencer.sv",
    "rtl/dnr_sram_256x128.sv",
    "rtl/dnr_sram_256x256.sv",
    "rtl/dnr_sync.sv",
    "rtl/dnr_temporal.sv",
    "rtl/dnr_variance.sv",
    "rtl/dnr_window.sv",
    "rtl/dnr_tile.sv"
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
      "tb/dnr_tile_tb.sv"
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
      "+test=sweep_done +seed=11"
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
