{
  "top": "barite_me",
  "files": [
    "rtl/barite_me.sv",
    "rtl/me_argmin.sv",
    "rtl/me_bin_history.sv",
    "rtl/me_bin_mean.sv",
    "rtl/me_bin_pipeline.sv",
    "rtl/me_bin_row.sv",
    "rtl/me_binarizer.sv",
    "rtl/me_bist.sv",
    "rtl/me_clock_gate.sv",
    "rtl/me_column.sv",
    "rtl/me_column_array.sv",
    "rtl/me_front.sv",
    "rtl/me_hint.sv",
    "rtl/me_intra.sv",
    "rtl/me_lv1_window.sv",
    "rtl/me_parser.sv",
    "rtl/me_pixel_store.sv",
    "rtl/me_popcount8.sv",
    "rtl/me_regfile_64x64.sv",
    "rtl/me_regs.sv",
    "rtl/me_reset_sync.sv",
    "rtl/me_result.sv",
    "rtl/me_ring_cdc.sv",
    "rtl/me_ring_node.sv",
    "rtl/me_search.sv",
    "rtl/me_search_feed.sv",
    "rtl/me_search_lv1_best.sv",
    "rtl/me_sequencer.sv",
    "rtl/me_sram_128x64.sv",
    "rtl/me_sram_256x64.sv",
    "rtl/me_sram_32x46.sv",
    "rtl/me_subpel.sv",
    "rtl/me_sync2.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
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
  "bench": {
    "top": "barite_me_tb",
    "files": [
      "tb/barite_me_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=edges",
      "+test=strips",
      "+test=rows",
      "+test=errors",
      "+test=reset_main",
      "+test=reset_ring",
      "+test=bist",
      "+test=ring",
      "+test=protocol",
      "+test=headers",
      "+test=backward"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/barite_me_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeram_32x46",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/sdc/barite_me_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_block",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A Low Power Motion Estimation Design for Bi-directional Search"
    ]
  }
}
