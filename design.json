{
  "top": "t2_estimator",
  "files": [
    "rtl/t2_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/sram_1024x32.sv",
    "rtl/sram_1024x64.sv",
    "rtl/sram_512x64.sv",
    "rtl/t2_estimator.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_dsp", "period_ns": 9.114, "target_ns": 9.114},
    {"port": "clk_ring", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_dsp_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_ring_n", "active": "low", "sync": false}],
  "bench": null,
  "spec": "doc/specification.rst",
  "model": "model/t2_model_pkg.sv",
  "macros": ["RM_IHPSG13_1P_1024x32_c2_bm_bist", "RM_IHPSG13_1P_1024x64_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_symbol_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
