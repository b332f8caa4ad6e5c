rtl/sch_clock_gate.sv
rtl/sch_status.sv
tests/cases/datapath/ICGx1_ASAP7_75t_R.sv
tests/cases/control/status_tb.sv
