{
  "top": "coati_matcher",
  "files": ["rtl/coati_pkg.sv",
            "rtl/coati_sram_256x32.sv",
            "rtl/coati_sram_256x64.sv",
            "rtl/coati_clock_gate.sv",
            "rtl/coati_level_stage.sv",
            "rtl/coati_root_stage.sv",
            "rtl/coati_lane_input.sv",
            "rtl/coati_gather.sv",
            "rtl/coati_report_fifo.sv",
            "rtl/coati_handoff_queue.sv",
            "rtl/coati_lane_credit.sv",
            "rtl/coati_lane.sv",
            "rtl/coati_matcher.sv"],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {"top": "coati_matcher_tb", "files": ["tb/coati_matcher_tb.sv"], "inc": [], "data": ["tests/cases"], "seconds": 40,
            "plusargs": ["+test=workload", "+test=nested", "+test=contention", "+test=lastbyte", "+test=isolated",
                         "+test=handoff_bp", "+test=packet_ends", "+test=random", "+test=fence", "+test=reset",
                         "+test=limits"]},
  "spec": "doc/interface.rst",
  "model": "model/coati_model/__init__.py",
  "macros": ["fakeram7_256x32", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/coati_matcher/config.mk", "sdc": ["constraints/coati_matcher/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
