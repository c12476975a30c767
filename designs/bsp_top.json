{
  "top": "bsp_top",
  "files": [
    "rtl/bsp_pkg.sv",
    "rtl/bsp_sram_2p_256x32.sv",
    "rtl/bf_trig_table.sv",
    "rtl/bf_input_stage.sv",
    "rtl/bf_page_ctrl.sv",
    "rtl/bf_weight_gen.sv",
    "rtl/bf_mac_unit.sv",
    "rtl/bf_detector.sv",
    "rtl/bf_output_regs.sv",
    "rtl/bsp_beamformer.sv",
    "rtl/bsp_sram_1p_256x64.sv",
    "rtl/acq_integrator.sv",
    "rtl/acq_peak_search.sv",
    "rtl/acq_peak_report.sv",
    "rtl/acq_region.sv",
    "rtl/bsp_clamp.sv",
    "rtl/bsp_clock_gate.sv",
    "rtl/bsp_sync.sv",
    "rtl/bsp_reset_sync.sv",
    "rtl/top_receiver.sv",
    "rtl/top_config.sv",
    "rtl/top_steering.sv",
    "rtl/top_tracking.sv",
    "rtl/top_track_loop.sv",
    "rtl/top_report.sv",
    "rtl/top_acq_feed.sv",
    "rtl/top_acq_power.sv",
    "rtl/bsp_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.667,
      "target_ns": 6.667
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "bsp_top_tb",
    "files": [
      "tb/bsp_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +period_ns=6.667",
      "+test=track_step",
      "+test=track_rate",
      "+test=config",
      "+test=backpressure",
      "+test=reset",
      "+test=acq_power",
      "+test=malformed",
      "+test=swap_offsets",
      "+test=scan_edges",
      "+test=scan_restart,handover_waiting",
      "+test=track_in_flight,track_after_idle,search_overlap,search_held"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bsp_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "bsp_beamformer"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/bsp_top_func.sdc"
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
