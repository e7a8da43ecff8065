{
  "top": "sarnen_me",
  "files": [
    "rtl/sme_pkg.sv",
    "rtl/sme_apb_bridge.sv",
    "rtl/sme_cfg_regs.sv",
    "rtl/sme_clock_gate.sv",
    "rtl/sme_cost_compare.sv",
    "rtl/sme_half_sequencer.sv",
    "rtl/sme_half_stage.sv",
    "rtl/sme_interp_carry_save.sv",
    "rtl/sme_interp_chroma_filter.sv",
    "rtl/sme_interp_horizontal.sv",
    "rtl/sme_interp_luma_filter.sv",
    "rtl/sme_interp_tile.sv",
    "rtl/sme_interp_vertical.sv",
    "rtl/sme_metal_strap.sv",
    "rtl/sme_reset_sync.sv",
    "rtl/sme_result_queue.sv",
    "rtl/sme_sad_lane.sv",
    "rtl/sme_satd_accumulate.sv",
    "rtl/sme_satd_source.sv",
    "rtl/sme_satd_transform.sv",
    "rtl/sme_search_ctrl.sv",
    "rtl/sme_seed_queue.sv",
    "rtl/sme_source_store.sv",
    "rtl/sme_sram_source.sv",
    "rtl/sme_sram_window.sv",
    "rtl/sme_stall_ctrl.sv",
    "rtl/sme_sync.sv",
    "rtl/sme_window_store.sv",
    "rtl/sarnen_me.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sarnen_me_tb",
    "files": [
      "tb/sarnen_me_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=apb",
      "+test=range",
      "+test=corners",
      "+test=extremes",
      "+test=lambda",
      "+test=protocol",
      "+test=slide_or",
      "+test=window_race"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/sme_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/synth/config.mk",
    "sdc": [
      "flow/constraints/sarnen_me_func.sdc",
      "flow/constraints/sarnen_me_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
