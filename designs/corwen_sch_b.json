{
  "top": "corwen_sch",
  "files": [
    "build/eco_b/rtl/sch_clock_gate.sv",
    "build/eco_b/rtl/sch_sync2.sv",
    "build/eco_b/rtl/sch_reset_sync.sv",
    "build/eco_b/rtl/sch_rf_128x64.sv",
    "build/eco_b/rtl/sch_sp_256x64.sv",
    "build/eco_b/rtl/sch_estimator_math.sv",
    "build/eco_b/rtl/sch_estimator.sv",
    "build/eco_b/rtl/sch_estimator_port.sv",
    "build/eco_b/rtl/sch_estimator_pipe.sv",
    "build/eco_b/rtl/sch_depart_intake.sv",
    "build/eco_b/rtl/sch_intake_queue.sv",
    "build/eco_b/rtl/sch_leaf_state.sv",
    "build/eco_b/rtl/sch_leaf_config.sv",
    "build/eco_b/rtl/sch_tenant_state.sv",
    "build/eco_b/rtl/sch_tenant_config.sv",
    "build/eco_b/rtl/sch_port_state.sv",
    "build/eco_b/rtl/sch_sweep_bank.sv",
    "build/eco_b/rtl/sch_sweep.sv",
    "build/eco_b/rtl/sch_bank_arbiter.sv",
    "build/eco_b/rtl/sch_init.sv",
    "build/eco_b/rtl/sch_mem_access.sv",
    "build/eco_b/rtl/sch_datapath.sv",
    "build/eco_b/rtl/sch_event_intake.sv",
    "build/eco_b/rtl/sch_status.sv",
    "build/eco_b/rtl/sch_group_pick.sv",
    "build/eco_b/rtl/sch_selector.sv",
    "build/eco_b/rtl/sch_credit.sv",
    "build/eco_b/rtl/sch_ahb_slave.sv",
    "build/eco_b/rtl/sch_handshake_core.sv",
    "build/eco_b/rtl/sch_regs.sv",
    "build/eco_b/rtl/sch_time_base.sv",
    "build/eco_b/rtl/sch_counters.sv",
    "build/eco_b/rtl/corwen_sch.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.84,
      "target_ns": 0.84
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "corwen_sch_tb",
    "files": [
      "build/eco_b/tb/sch_ref_model.sv",
      "build/eco_b/tb/corwen_sch_tb.sv"
    ],
    "inc": [
      "build/eco_b/tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=estimator",
      "+test=latency,rate_limit +rate_window=3000",
      "+test=rotation,pick",
      "+test=borrow",
      "+test=ahb,paused_grant,busy_bank,config_reuse",
      "+test=sweep",
      "+test=aging,mark_read",
      "+test=core_reset,reset_outputs,core_reset_ahb",
      "+test=fabric_reset,fabric_reset_words,paused_flag_reset",
      "+test=backlog_race,frame_count,stale_backlog",
      "+test=idle"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco_b/tb/sch_ref_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/corwen_sch_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_grants_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
