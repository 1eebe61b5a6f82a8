{
  "top": "abeam_cal",
  "files": ["rtl/*.v"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "hclk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "abeam_cal_tb",
    "files": ["tb/abeam_cal_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "defines": {"BENCH_DESIGN": "abeam_cal", "BENCH_CASES": "tests/cases"},
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=partial",
      "+test=idle",
      "+test=ahb",
      "+test=chirp",
      "+test=enable",
      "+test=gaps",
      "+test=limits",
      "+test=reset_fabric",
      "+test=reset_both +seed=1",
      "+test=reset_both +seed=2",
      "+test=history +period_ns=4"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/core.py",
  "macros": ["fakeram_256x64", "fakeram7_128x64", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_samples_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
