{
  "top": "viu",
  "files": [
    "rtl/viu_reset_sync.v",
    "rtl/viu_sync.v",
    "rtl/viu_clock_gate.v",
    "rtl/viu_sram.v",
    "rtl/viu_fill_fifo.v",
    "rtl/viu_tile_bank.v",
    "rtl/viu_window.v",
    "rtl/viu_config.v",
    "rtl/viu_flow_ingress.v",
    "rtl/viu_group_pipeline.v",
    "rtl/viu_bank_arbiter.v",
    "rtl/viu_crossbar.v",
    "rtl/viu_address_column.v",
    "rtl/viu_address_row.v",
    "rtl/viu_address.v",
    "rtl/viu_occlusion_curve.v",
    "rtl/viu_occlusion.v",
    "rtl/viu_bilinear.v",
    "rtl/viu_blend_divide.v",
    "rtl/viu_blend.v",
    "rtl/viu_output.v",
    "rtl/viu.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fill_clk",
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
      "port": "fill_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "defines": {
    "VIU_LANES": "3"
  },
  "bench": {
    "top": "viu_tb",
    "files": [
      "model/viu_model.sv",
      "tb/viu_stimulus.sv",
      "build/bench/tb/viu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "defines": {
      "VIU_LANES": "3"
    },
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=conflict",
      "+test=strips",
      "+test=edges",
      "+test=weights",
      "+test=random",
      "+test=reset_core",
      "+test=reset_fill",
      "+test=reset_both",
      "+test=strips +seed=2",
      "+test=reset_fill +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/viu_model.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/viu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_lane_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
