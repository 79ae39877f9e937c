{
  "top": "zrop_top",
  "files": [
    "rtl/zrop_sync.sv",
    "rtl/zrop_reset_sync.sv",
    "rtl/zrop_clock_gate.sv",
    "rtl/zrop_sram_128x64.sv",
    "rtl/zrop_row_plane.sv",
    "rtl/zrop_slice_if.sv",
    "rtl/zrop_intake.sv",
    "rtl/zrop_plane_eval.sv",
    "rtl/zrop_depth_lane.sv",
    "rtl/zrop_depth_test.sv",
    "rtl/zrop_tile_store.sv",
    "rtl/zrop_tile_comp.sv",
    "rtl/zrop_tile_decomp.sv",
    "rtl/zrop_slice.sv",
    "rtl/zrop_sram_256x128.sv",
    "rtl/zrop_rr_arb.sv",
    "rtl/zrop_md_bank.sv",
    "rtl/zrop_md_cache.sv",
    "rtl/zrop_xbar.sv",
    "rtl/zrop_fill_unpack.sv",
    "rtl/zrop_evict_pack.sv",
    "rtl/zrop_l2_arb.sv",
    "rtl/zrop_apb_regs.sv",
    "rtl/zrop_slice_port.sv",
    "rtl/zrop_evict_merge.sv",
    "rtl/zrop_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9433,
      "target_ns": 0.9433
    },
    {
      "port": "apb_pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "por_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "zrop_tb",
    "files": [
      "tb/zrop_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=forwarding",
      "+test=remiss",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=reset_sweep +seed=1",
      "+test=raw_miss",
      "+test=backpressure",
      "+test=lookup",
      "+test=frame",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/zrop_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "zrop_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/zrop_top/config.mk",
    "sdc": [
      "constraints/zrop_top.sdc"
    ]
  },
  "goal": {
    "figure": "qp_per_kcycle_per_lane",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}