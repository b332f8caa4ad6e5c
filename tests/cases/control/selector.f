rtl/sch_clock_gate.sv
rtl/sch_group_pick.sv
rtl/sch_selector.sv
tests/cases/datapath/ICGx1_ASAP7_75t_R.sv
tests/cases/control/selector_tb.sv
