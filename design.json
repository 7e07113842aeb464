{
  "top": "gme",
  "files": [
    "rtl/gme_pkg.sv",
    "rtl/gme_clock_gate.sv",
    "rtl/gme_detector_fast.sv",
    "rtl/gme_detector_mean.sv",
    "rtl/gme_detector_nms.sv",
    "rtl/gme_detector_quant.sv",
    "rtl/gme_detector.sv",
    "rtl/gme_fitter_scorer.sv",
    "rtl/gme_fitter_divider.sv",
    "rtl/gme_fitter_mac.sv",
    "rtl/gme_fitter_quant.sv",
    "rtl/gme_fitter_solver.sv",
    "rtl/gme_fitter.sv",
    "rtl/gme_frontend_load_stage.sv",
    "rtl/gme_frontend_skid.sv",
    "rtl/gme_frontend.sv",
    "rtl/gme_matcher_sad.sv",
    "rtl/gme_matcher_select.sv",
    "rtl/gme_matcher.sv",
    "rtl/gme_model_table.sv",
    "rtl/gme_output.sv",
    "rtl/gme_sram_256x128.sv",
    "rtl/gme_sram_256x256.sv",
    "rtl/gme_sram_256x64.sv",
    "rtl/gme_sync.sv",
    "rtl/gme_warp_fetch.sv",
    "rtl/gme_warp_tables.sv",
    "rtl/gme_warp_hlane.sv",
    "rtl/gme_warp_hgroup.sv",
    "rtl/gme_warp_setup.sv",
    "rtl/gme_warp_load.sv",
    "rtl/gme_warp_out.sv",
    "rtl/gme_warp_seq.sv",
    "rtl/gme_warp_vlane.sv",
    "rtl/gme_warp_vgroup.sv",
    "rtl/gme_warp.sv",
    "rtl/gme.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "gme_tb",
    "files": [
      "tb/gme_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=one_model",
      "+test=frames",
      "+test=resets",
      "+test=errors",
      "+test=model_edges",
      "+test=overlap",
      "+test=window_pause",
      "+test=stall_sweep"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/gme_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/gme_flow.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
