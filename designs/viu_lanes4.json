{
  "top": "viu",
  "files": [
    "build/lanes4/tree/rtl/viu_reset_sync.v",
    "build/lanes4/tree/rtl/viu_sync.v",
    "build/lanes4/tree/rtl/viu_clock_gate.v",
    "build/lanes4/tree/rtl/viu_sram.v",
    "build/lanes4/tree/rtl/viu_fill_fifo.v",
    "build/lanes4/tree/rtl/viu_tile_bank.v",
    "build/lanes4/tree/rtl/viu_window.v",
    "build/lanes4/tree/rtl/viu_config.v",
    "build/lanes4/tree/rtl/viu_flow_ingress.v",
    "build/lanes4/tree/rtl/viu_group_pipeline.v",
    "build/lanes4/tree/rtl/viu_bank_arbiter.v",
    "build/lanes4/tree/rtl/viu_crossbar.v",
    "build/lanes4/tree/rtl/viu_address_column.v",
    "build/lanes4/tree/rtl/viu_address_row.v",
    "build/lanes4/tree/rtl/viu_address.v",
    "build/lanes4/tree/rtl/viu_occlusion_curve.v",
    "build/lanes4/tree/rtl/viu_occlusion.v",
    "build/lanes4/tree/rtl/viu_bilinear.v",
    "build/lanes4/tree/rtl/viu_blend_divide.v",
    "build/lanes4/tree/rtl/viu_blend.v",
    "build/lanes4/tree/rtl/viu_output.v",
    "build/lanes4/tree/rtl/viu.v"
  ],
  "inc": [
    "build/lanes4/tree/rtl"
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
    "VIU_LANES": "4"
  },
  "bench": {
    "top": "viu_tb",
    "files": [
      "build/lanes4/tree/model/viu_model.sv",
      "build/lanes4/tree/tb/viu_stimulus.sv",
      "build/lanes4/tree/tb/viu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "defines": {
      "VIU_LANES": "4"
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
      "+test=scale",
      "+test=scale_switch"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/lanes4/tree/model/viu_model.sv",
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
