{
  "top": "mpt",
  "files": [
    "rtl/mpt_pkg.sv",
    "rtl/mpt_clock_gate.sv",
    "rtl/mpt_sync.sv",
    "rtl/mpt_reset_sync.sv",
    "rtl/mpt_ingest.sv",
    "rtl/mpt_scheduler.sv",
    "rtl/mpt_lane.sv",
    "rtl/mpt_crossbar.sv",
    "rtl/mpt_cov_bank.sv",
    "rtl/mpt_update.sv",
    "rtl/mpt_recip_table.sv",
    "rtl/mpt_normalizer.sv",
    "rtl/mpt_cmac.sv",
    "rtl/mpt_eval_fetch.sv",
    "rtl/mpt_eval_multiplier.sv",
    "rtl/mpt_eval_serial_multiplier.sv",
    "rtl/mpt_eval_weights.sv",
    "rtl/mpt_eval_capture.sv",
    "rtl/mpt_eval.sv",
    "rtl/mpt_error_chain.sv",
    "rtl/mpt_apb_bridge.sv",
    "rtl/mpt_regs.sv",
    "rtl/mpt_weight_mem.sv",
    "rtl/mpt_weight_store.sv",
    "rtl/mpt_clear.sv",
    "rtl/mpt.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.518,
      "target_ns": 7.518
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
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
    "top": "mpt_tb",
    "files": [
      "model/mpt_model_pkg.sv",
      "tb/mpt_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=lanes",
      "+test=arith",
      "+test=eval",
      "+test=chain",
      "+test=capture",
      "+test=sharing"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/mpt_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/mpt_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_eval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Fast Division with a Small Lookup Table (Hung, Fahmy, Mencer and Flynn), section 2"
    ]
  }
}
