{
  "top": "corwen_sch",
  "files": [],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.84, "target_ns": 0.84},
    {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "corwen_sch_tb",
    "files": ["tb/sch_ref_model.sv", "tb/corwen_sch_tb.sv"],
    "inc": ["tb"],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=estimator",
      "+test=latency",
      "+test=rotation",
      "+test=borrow",
      "+test=ahb",
      "+test=sweep",
      "+test=aging",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=backlog_race",
      "+test=idle"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/sch_ref_model.sv",
  "macros": ["fakeregfile_128x64", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/corwen_sch_func.sdc"]},
  "goal": {"figure": "bench_grants_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
