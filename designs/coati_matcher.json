{
  "top": "coati_matcher",
  "files": ["rtl/coati_pkg.sv"],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {"top": "coati_matcher_tb", "files": ["tb/coati_matcher_tb.sv"], "inc": [], "data": ["tests/cases"], "seconds": 40,
            "plusargs": ["+test=workload"]},
  "spec": "doc/interface.rst",
  "model": "model/coati_model/__init__.py",
  "macros": ["fakeram7_256x32", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/coati_matcher/config.mk", "sdc": ["constraints/coati_matcher/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
