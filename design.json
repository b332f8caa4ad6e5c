{
  "top": "corwen_sch",
  "files": [
    "rtl/sch_clock_gate.sv",
    "rtl/sch_sync2.sv",
    "rtl/sch_reset_sync.sv",
    "rtl/sch_rf_128x64.sv",
    "rtl/sch_sp_256x64.sv",
    "rtl/sch_estimator_math.sv",
    "rtl/sch_estimator.sv",
    "rtl/sch_estimator_port.sv",
    "rtl/sch_estimator_pipe.sv",
    "rtl/sch_depart_intake.sv",
    "rtl/sch_intake_queue.sv",
    "rtl/sch_leaf_state.sv",
    "rtl/sch_leaf_config.sv",
    "rtl/sch_tenant_state.sv",
    "rtl/sch_tenant_config.sv",
    "rtl/sch_port_state.sv",
    "rtl/sch_sweep_bank.sv",
    "rtl/sch_sweep.sv",
    "rtl/sch_bank_arbiter.sv",
    "rtl/sch_init.sv",
    "rtl/sch_mem_access.sv",
    "rtl/sch_datapath.sv",
    "rtl/sch_event_intake.sv",
    "rtl/sch_status.sv",
    "rtl/sch_group_pick.sv",
    "rtl/sch_selector.sv",
    "rtl/sch_credit.sv",
    "rtl/sch_ahb_slave.sv",
    "rtl/sch_handshake_core.sv",
    "rtl/sch_regs.sv",
    "rtl/sch_time_base.sv",
    "rtl/sch_counters.sv",
    "rtl/corwen_sch.sv"
  ],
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
      "+test=latency,rate_limit +rate_window=3000",
      "+test=rotation,pick",
      "+test=borrow",
      "+test=ahb,busy_bank,config_reuse",
      "+test=sweep",
      "+test=aging,mark_read",
      "+test=core_reset,reset_outputs,core_reset_ahb",
      "+test=fabric_reset,fabric_reset_words",
      "+test=backlog_race,frame_count,stale_backlog",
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
