{
  "top": "trg_lane",
  "files": [
    "rtl/common/lluta_pkg.sv",
    "rtl/common/sram_1p_256x32.sv",
    "rtl/common/clock_gate.sv",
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
    "rtl/lane/trg_lane.sv"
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
  "bench": null,
  "spec": "doc/plan.rst",
  "model": null,
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/trg_lane.func.sdc"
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
