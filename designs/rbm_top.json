{
  "top": "rbm_top",
  "files": ["rtl/rbm_pkg.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "axi_clk", "period_ns": 2.352, "target_ns": 2.352}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "axi_aresetn", "active": "low", "sync": true}],
  "bench": null,
  "spec": "doc/spec.rst",
  "model": "model/rbm_ref_pkg.sv",
  "macros": [{"name": "fakeram_256x64", "model": "tb/models/fakeram_256x64.sv"}, {"name": "rbm_bank"}],
  "platform": "asap7",
  "flow": {"config": "flow/rbm_top/config.mk", "sdc": ["flow/sdc/rbm_top.sdc"]},
  "goal": {"figure": "bench_admissions_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
