{
  "top": "cre",
  "files": [
    "rtl/cre_clock_gate.sv",
    "rtl/cre_reset_sync.sv",
    "rtl/cre_sram_512x64.sv",
    "rtl/cre_log2.sv",
    "rtl/cre_fine_scale.sv",
    "rtl/cre_restore.sv",
    "rtl/cre_exp2.sv",
    "rtl/cre_gain.sv",
    "rtl/cre_input.sv",
    "rtl/cre_config.sv",
    "rtl/cre_frame_ctrl.sv",
    "rtl/cre_line_store.sv",
    "rtl/cre_rotate.sv",
    "rtl/cre_window.sv",
    "rtl/cre_stats.sv",
    "rtl/cre_recon.sv",
    "rtl/cre_mbist.sv",
    "rtl/cre.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.33,
      "target_ns": 8.33
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "cre_tb",
    "files": [
      "tb/cre_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 25,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=largest",
      "+test=small",
      "+test=gaps",
      "+test=edges",
      "+test=stats",
      "+test=config",
      "+test=bist",
      "+test=early_sof",
      "+test=reset",
      "+test=errors",
      "+test=mixed"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/cre_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/common.tcl",
    "sdc": [
      "constraints/cre_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_kcycle",
    "claimed": 2000
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A 92-mW Real-Time Traffic Sign Recognition System With Robust Illumination Adaptation and Support Vector Machine"
    ]
  }
}
