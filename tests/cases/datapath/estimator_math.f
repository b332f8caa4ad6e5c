rtl/sch_clock_gate.sv
rtl/sch_estimator_math.sv
tests/cases/datapath/ICGx1_ASAP7_75t_R.sv
tests/cases/datapath/estimator_math_tb.sv
