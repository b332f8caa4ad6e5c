name,figure,value
corwen_sch,bench_grants_per_cycle,1
corwen_sch,bench_idle_end_ns,6600
corwen_sch,bench_idle_start_ns,4080
corwen_sch,cell_area_um2,16746
corwen_sch,core_area_um2,41313.3
corwen_sch,die_area_um2,43125.9
corwen_sch,excepted_endpoints,348
corwen_sch,exceptions,14
corwen_sch,hold_slack_ns,0.007779
corwen_sch,max_delays_ns,0.84
corwen_sch,period_ns,0.84
corwen_sch,power_mw,62.1254
corwen_sch,setup_slack_ns,0.009979
corwen_sch,synth_cells,105026
corwen_sch,timed_endpoints,65242
corwen_sch,wire_length_um,1.30167e+06
corwen_sch_b,bench_grants_per_cycle,1
corwen_sch_b,bench_idle_end_ns,6600
corwen_sch_b,bench_idle_start_ns,4080
corwen_sch_b,bench_useful_grants_per_cycle,0.6667
corwen_sch_b,cell_area_um2,16746
corwen_sch_b,core_area_um2,41313.3
corwen_sch_b,die_area_um2,43125.9
corwen_sch_b,excepted_endpoints,348
corwen_sch_b,exceptions,14
corwen_sch_b,hold_slack_ns,0.007779
corwen_sch_b,max_delays_ns,0.84
corwen_sch_b,period_ns,0.84
corwen_sch_b,power_mw,62.4893
corwen_sch_b,setup_slack_ns,0.009516
corwen_sch_b,synth_cells,104458
corwen_sch_b,timed_endpoints,65256
corwen_sch_b,wire_length_um,1.30475e+06
