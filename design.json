{
  "top": "coati_sme",
  "files": ["rtl/coati_pkg.sv", "rtl/coati_clock_gate.sv", "rtl/coati_sync.sv",
            "rtl/coati_reset_sync.sv", "rtl/coati_sram_256x32.sv", "rtl/coati_sram_256x64.sv",
            "rtl/coati_sram_2048x39.sv", "rtl/coati_level_stage.sv", "rtl/coati_root_stage.sv",
            "rtl/coati_lane_input.sv", "rtl/coati_gather.sv", "rtl/coati_report_fifo.sv",
            "rtl/coati_handoff_queue.sv", "rtl/coati_lane_credit.sv", "rtl/coati_lane.sv",
            "rtl/coati_matcher.sv", "rtl/coati_slice.sv", "rtl/coati_core_reset.sv",
            "rtl/coati_reset_bridge.sv", "rtl/coati_ingress.sv", "rtl/coati_config_decoder.sv",
            "rtl/coati_lane_feeder.sv", "rtl/coati_report_port.sv", "rtl/coati_handoff_arbiter.sv",
            "rtl/coati_deep_level.sv", "rtl/coati_deep_report_queue.sv",
            "rtl/coati_report_merge.sv", "rtl/coati_egress_fifo.sv", "rtl/coati_sme.sv"],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
             {"port": "egress_clk", "period_ns": 1.25, "target_ns": 1.25}],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "egress_rst_n", "active": "low", "sync": false}],
  "bench": {"top": "coati_sme_tb", "files": ["tb/coati_sme_tb.sv"], "inc": [], "data": ["tests/cases"], "seconds": 40,
            "plusargs": ["+test=workload", "+test=random_payload", "+test=idle", "+test=core_reset",
                         "+test=egress_reset", "+test=replace", "+test=limits", "+test=contention",
                         "+test=lanes", "+test=wrap", "+test=isolated", "+test=reset_phase"]},
  "spec": "doc/interface.rst",
  "model": "model/coati_model/__init__.py",
  "macros": ["fakeram7_256x32", "fakeram_256x64", "fakeram7_2048x39", "coati_matcher"],
  "platform": "asap7",
  "flow": {"config": "flow/coati_sme/config.mk", "sdc": ["constraints/coati_sme/func.sdc"]},
  "goal": {"figure": "bench_bytes_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
