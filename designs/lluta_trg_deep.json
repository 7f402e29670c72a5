{
  "top": "lluta_trg_deep",
  "files": [
    "rtl/common/lluta_pkg.sv",
    "rtl/common/sram_1p_256x32.sv",
    "rtl/common/sram_1p_256x48.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/clock_mux.sv",
    "rtl/common/synchronizer.sv",
    "rtl/common/reset_synchronizer.sv",
    "rtl/common/ring_node.sv",
    "rtl/lane/lane_input.sv",
    "rtl/lane/coef_bank.sv",
    "rtl/lane/coef_loader.sv",
    "rtl/lane/coef_request.sv",
    "rtl/lane/interpolator.sv",
    "rtl/lane/math_unit.sv",
    "rtl/lane/threshold_compare.sv",
    "rtl/lane/trg_lane.sv",
    "rtl/deep/trg_depth_pkg.sv",
    "rtl/top/trg_config_pkg.sv",
    "rtl/top/clock_controller.sv",
    "rtl/top/clock_reset.sv",
    "rtl/top/smp_input.sv",
    "rtl/top/valid_history.sv",
    "rtl/deep/delay_ram.sv",
    "rtl/top/delay_line.sv",
    "rtl/top/sample_rotator.sv",
    "rtl/top/window_fanout.sv",
    "rtl/top/hysteresis.sv",
    "rtl/top/edge_qualifier.sv",
    "rtl/top/trigger_locator.sv",
    "rtl/top/math_output.sv",
    "rtl/top/config_word.sv",
    "rtl/top/config_registers.sv",
    "rtl/top/config_shadow.sv",
    "rtl/deep/lluta_trg_deep.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_smp",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "clk_ring",
      "period_ns": 50.0,
      "target_ns": 50.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_smp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lluta_trg_tb",
    "files": [
      "model/lluta_model_pkg.sv",
      "tb/lluta_trg_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=impulse",
      "+test=corrections",
      "+test=apply",
      "+test=coef_reset",
      "+test=resets",
      "+test=coef_busy",
      "+test=delays",
      "+test=pulse",
      "+test=ring",
      "+test=scan",
      "+test=reset_assert"
    ],
    "defines": {
      "LLUTA_TOP": "lluta_trg_deep",
      "LLUTA_DEPTH": "512"
    }
  },
  "spec": "doc/plan.rst",
  "model": "model/lluta_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "trg_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/lluta_trg_deep.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
