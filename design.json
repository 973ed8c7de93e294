{
  "top": "t2_estimator",
  "files": [
    "rtl/t2_pkg.sv",
    "rtl/estimate_pkg.sv",
    "rtl/apply_crossing.sv",
    "rtl/bank_controller.sv",
    "rtl/channel_statistics.sv",
    "rtl/clock_gate.sv",
    "rtl/continual_queue.sv",
    "rtl/estimate_path.sv",
    "rtl/frequency_filter.sv",
    "rtl/handshake_crossing.sv",
    "rtl/output_lag_gate.sv",
    "rtl/p1_complex_multiplier.sv",
    "rtl/p1_cordic.sv",
    "rtl/p1_detector.sv",
    "rtl/p1_magnitude.sv",
    "rtl/p1_peak_search.sv",
    "rtl/p1_twiddle_table.sv",
    "rtl/p2_delay_line.sv",
    "rtl/pilot_extractor.sv",
    "rtl/read_sequencer.sv",
    "rtl/register_ring.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/ring_node.sv",
    "rtl/ring_registers.sv",
    "rtl/sram_1024x32.sv",
    "rtl/sram_1024x64.sv",
    "rtl/sram_512x64.sv",
    "rtl/status_crossing.sv",
    "rtl/symbol_control.sv",
    "rtl/synchronizer.sv",
    "rtl/table_crossing.sv",
    "rtl/tap_network.sv",
    "rtl/time_interpolator.sv",
    "rtl/weight_store.sv",
    "rtl/t2_estimator.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dsp",
      "period_ns": 9.114,
      "target_ns": 9.114
    },
    {
      "port": "clk_ring",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_dsp_n",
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
  "bench": {"top": "t2_estimator_tb",
            "files": ["model/t2_model_pkg.sv", "tb/t2_bench_pkg.sv", "tb/t2_estimator_tb.sv"],
            "inc": ["tb"], "data": [], "seconds": 16,
            "plusargs": ["+test=workload", "+test=frames", "+test=patterns_a", "+test=patterns_b", "+test=weights",
                         "+test=reset_dsp,table_in_reset", "+test=reset_ring,reset_at_request,extended_mode", "+test=pp1_16k,layout", "+test=wrap",
                         "+test=ring,continual,sequence,normal_mode", "+test=p1,slip_p2,slip_cubic",
                         "+test=decisions,continual_pressure,continual_overflow"]},
  "spec": "doc/specification.rst",
  "model": "model/t2_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}