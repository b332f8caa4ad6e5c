rtl/sch_datapath.sv
rtl/sch_depart_intake.sv
rtl/sch_intake_queue.sv
rtl/sch_estimator.sv
rtl/sch_estimator_math.sv
rtl/sch_estimator_pipe.sv
rtl/sch_estimator_port.sv
rtl/sch_leaf_state.sv
rtl/sch_leaf_config.sv
rtl/sch_tenant_state.sv
rtl/sch_tenant_config.sv
rtl/sch_port_state.sv
rtl/sch_sweep.sv
rtl/sch_sweep_bank.sv
rtl/sch_bank_arbiter.sv
rtl/sch_init.sv
rtl/sch_mem_access.sv
rtl/sch_rf_128x64.sv
rtl/sch_sp_256x64.sv
rtl/sch_clock_gate.sv
models/fakeregfile_128x64.sv
models/fakeram_256x64.sv
tests/cases/datapath/ICGx1_ASAP7_75t_R.sv
tests/cases/datapath/datapath_tb.sv
