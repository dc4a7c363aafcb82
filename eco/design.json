{
  "top": "cre",
  "files": [
    "build/eco/src/rtl/cre_clock_gate.sv",
    "build/eco/src/rtl/cre_reset_sync.sv",
    "build/eco/src/rtl/cre_sram_512x64.sv",
    "build/eco/src/rtl/cre_log2.sv",
    "build/eco/src/rtl/cre_fine_scale.sv",
    "build/eco/src/rtl/cre_restore.sv",
    "build/eco/src/rtl/cre_exp2.sv",
    "build/eco/src/rtl/cre_gain.sv",
    "build/eco/src/rtl/cre_input.sv",
    "build/eco/src/rtl/cre_config.sv",
    "build/eco/src/rtl/cre_frame_ctrl.sv",
    "build/eco/src/rtl/cre_line_store.sv",
    "build/eco/src/rtl/cre_rotate.sv",
    "build/eco/src/rtl/cre_window.sv",
    "build/eco/src/rtl/cre_stats.sv",
    "build/eco/src/rtl/cre_recon.sv",
    "build/eco/src/rtl/cre_mbist.sv",
    "build/eco/src/rtl/cre.sv"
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
      "build/eco/src/tb/cre_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "defines": {
      "CASE_DIR": "\"build/eco/src/tests/cases/\""
    },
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
