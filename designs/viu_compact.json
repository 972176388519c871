{
  "top": "viu",
  "files": [
    "build/view_select/tree/rtl/viu_reset_sync.v",
    "build/view_select/tree/rtl/viu_sync.v",
    "build/view_select/tree/rtl/viu_clock_gate.v",
    "build/view_select/tree/rtl/viu_sram.v",
    "build/view_select/tree/rtl/viu_fill_fifo.v",
    "build/view_select/tree/rtl/viu_tile_bank.v",
    "build/view_select/tree/rtl/viu_window.v",
    "build/view_select/tree/rtl/viu_config.v",
    "build/view_select/tree/rtl/viu_flow_ingress.v",
    "build/view_select/tree/rtl/viu_group_pipeline.v",
    "build/view_select/tree/rtl/viu_bank_arbiter.v",
    "build/view_select/tree/rtl/viu_crossbar.v",
    "build/view_select/tree/rtl/viu_address_column.v",
    "build/view_select/tree/rtl/viu_address_row.v",
    "build/view_select/tree/rtl/viu_address.v",
    "build/view_select/tree/rtl/viu_occlusion_curve.v",
    "build/view_select/tree/rtl/viu_occlusion.v",
    "build/view_select/tree/rtl/viu_bilinear.v",
    "build/view_select/tree/rtl/viu_blend_divide.v",
    "build/view_select/tree/rtl/viu_blend.v",
    "build/view_select/tree/rtl/viu_output.v",
    "build/view_select/tree/rtl/viu.v"
  ],
  "inc": [
    "build/view_select/tree/rtl"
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
      "build/view_select/tree/model/viu_model.sv",
      "build/view_select/tree/tb/viu_stimulus.sv",
      "build/view_select/tree/tb/viu_tb.sv"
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
      "+test=scale",
      "+test=view_select"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/view_select/tree/model/viu_model.sv",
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
