{
  "top": "coati_sme",
  "files": ["rtl/coati_pkg.sv"],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
             {"port": "egress_clk", "period_ns": 1.25, "target_ns": 1.25}],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "egress_rst_n", "active": "low", "sync": false}],
  "bench": {"top": "coati_sme_tb", "files": ["tb/coati_sme_tb.sv"], "inc": [], "data": ["tests/cases"], "seconds": 40,
            "plusargs": ["+test=workload"]},
  "spec": "doc/interface.rst",
  "model": "model/coati_model/__init__.py",
  "macros": ["fakeram7_256x32", "fakeram_256x64", "fakeram7_2048x39", "coati_matcher"],
  "platform": "asap7",
  "flow": {"config": "flow/coati_sme/config.mk", "sdc": ["constraints/coati_sme/func.sdc"]},
  "goal": {"figure": "bench_bytes_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
