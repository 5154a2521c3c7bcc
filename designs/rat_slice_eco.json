{
  "top": "rat_slice",
  "files": [
    "build/eco/rtl/rat_clock_gate.v",
    "build/eco/rtl/rat_ckpt_ram.v",
    "build/eco/rtl/rat_hist_ram.v",
    "build/eco/rtl/rat_map.v",
    "build/eco/rtl/rat_free_list.v",
    "build/eco/rtl/rat_rename_slice.v",
    "build/eco/rtl/rat_ckpt_capture.v",
    "build/eco/rtl/rat_ckpt_store.v",
    "build/eco/rtl/rat_hist_log.v",
    "build/eco/rtl/rat_walk.v",
    "build/eco/rtl/rat_slice.v"
  ],
  "inc": [
    "build/eco/rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rat_tb",
    "files": [
      "build/eco/rtl/rat_sync.v",
      "build/eco/rtl/rat_reset_sync.v",
      "build/eco/rtl/rat_csr.v",
      "build/eco/rtl/rat_counters.v",
      "build/eco/rtl/rat_group_in.v",
      "build/eco/rtl/rat_dependency.v",
      "build/eco/rtl/rat_ckpt_alloc.v",
      "build/eco/rtl/rat_spine_row.v",
      "build/eco/rtl/rat_merge.v",
      "build/eco/rtl/rat_flush_ctl.v",
      "build/eco/rtl/rat_release.v",
      "build/eco/rtl/rat_top.v",
      "model/rat_model_pkg.sv",
      "build/eco/tb/rat_tb_pkg.sv",
      "build/eco/tb/rat_tb.sv"
    ],
    "inc": [
      "build/eco/tb",
      "model",
      "build/eco/rtl"
    ],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload +revision=eco",
      "+test=review_walk +revision=eco",
      "+test=review_flush +revision=eco",
      "+test=review_ckpt,full_ring +revision=eco",
      "+test=review_stall +revision=eco",
      "+test=review_reset +revision=eco",
      "+test=reset_both +revision=eco",
      "+test=registers +revision=eco",
      "+test=random +seed=1 +revision=eco",
      "+test=random +seed=2 +revision=eco",
      "+test=random +seed=3 +revision=eco",
      "+test=keep_flush +revision=eco"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/rat_model_pkg.sv",
  "macros": [
    "fakeram_32x46",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rat_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
