{
  "top": "rat_top",
  "files": [
    "rtl/rat_clock_gate.v",
    "rtl/rat_ckpt_ram.v",
    "rtl/rat_hist_ram.v",
    "rtl/rat_map.v",
    "rtl/rat_free_list.v",
    "rtl/rat_rename_slice.v",
    "rtl/rat_ckpt_capture.v",
    "rtl/rat_ckpt_store.v",
    "rtl/rat_hist_log.v",
    "rtl/rat_walk.v",
    "rtl/rat_slice.v",
    "rtl/rat_sync.v",
    "rtl/rat_reset_sync.v",
    "rtl/rat_csr.v",
    "rtl/rat_counters.v",
    "rtl/rat_group_in.v",
    "rtl/rat_dependency.v",
    "rtl/rat_ckpt_alloc.v",
    "rtl/rat_spine_row.v",
    "rtl/rat_merge.v",
    "rtl/rat_flush_ctl.v",
    "rtl/rat_release.v",
    "rtl/rat_top.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rat_tb",
    "files": [
      "model/rat_model_pkg.sv",
      "tb/rat_tb_pkg.sv",
      "tb/rat_tb.sv"
    ],
    "inc": [
      "tb",
      "model",
      "rtl"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=review_walk",
      "+test=review_flush",
      "+test=review_ckpt",
      "+test=review_stall",
      "+test=review_reset",
      "+test=full_ring",
      "+test=reset_both",
      "+test=registers",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/rat_model_pkg.sv",
  "macros": [
    "rat_slice",
    "fakeram_32x46",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rat_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ops_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
