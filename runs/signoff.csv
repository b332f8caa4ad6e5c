name,figure,value
corwen_sch,bench_busy_bank_config_read_wait,32
corwen_sch,bench_busy_bank_reactivation_cycles,18
corwen_sch,bench_busy_bank_state_read_wait,26
corwen_sch,bench_core_reset_ahb_okay_late,0
corwen_sch,bench_core_reset_ahb_okay_writes,0
corwen_sch,bench_core_reset_ahb_okay_wrong_data,0
corwen_sch,bench_core_reset_ahb_read_errors,18
corwen_sch,bench_core_reset_ahb_reads,24
corwen_sch,bench_core_reset_ahb_ready_reads,0
corwen_sch,bench_fabric_reset_words_faults,0
corwen_sch,bench_fabric_reset_words_late_phases,3
corwen_sch,bench_fabric_reset_words_lost_early,0
corwen_sch,bench_fabric_reset_words_lost_late,0
corwen_sch,bench_fabric_reset_words_trials,126
corwen_sch,bench_grants_per_cycle,1
corwen_sch,bench_idle_end_ns,9960
corwen_sch,bench_idle_start_ns,7440
corwen_sch,bench_rate_limit_shared_w0_interval,773.5
corwen_sch,bench_rate_limit_shared_w1_interval,773.5
corwen_sch,bench_rate_limit_shared_w2_interval,773.5
corwen_sch,bench_rate_limit_shared_w3_interval,773.5
corwen_sch,bench_rate_limit_shared_w4_interval,773.5
corwen_sch,bench_rate_limit_shared_w5_interval,773.5
corwen_sch,bench_rate_limit_shared_w6_interval,781
corwen_sch,bench_rate_limit_shared_w7_interval,781
corwen_sch,bench_reset_outputs_core_late,0
corwen_sch,bench_reset_outputs_core_trials,8
corwen_sch,bench_reset_outputs_fabric_late,0
corwen_sch,bench_reset_outputs_fabric_trials,7
corwen_sch,bench_reset_outputs_handshakes,0
corwen_sch,bench_stale_backlog_wait_d20,4
corwen_sch,bench_stale_backlog_wait_d28,4
corwen_sch,bench_stale_backlog_wait_d36,4
corwen_sch,bench_stale_backlog_wait_d44,4
corwen_sch,bench_stale_backlog_wait_d52,4
corwen_sch,bench_stale_backlog_wait_d60,4
corwen_sch,bench_useful_grants_per_cycle,0.6667
corwen_sch,cell_area_um2,19028.3
corwen_sch,core_area_um2,41313.3
corwen_sch,die_area_um2,43125.9
corwen_sch,excepted_endpoints,364
corwen_sch,exceptions,14
corwen_sch,hold_slack_ns,0.007314
corwen_sch,max_delays_ns,0.84
corwen_sch,period_ns,0.84
corwen_sch,power_mw,64.1998
corwen_sch,setup_slack_ns,0.009359
corwen_sch,synth_cells,120025
corwen_sch,timed_endpoints,71690
corwen_sch,wire_length_um,1.58501e+06
corwen_sch_b,bench_busy_bank_config_read_wait,33
corwen_sch_b,bench_busy_bank_reactivation_cycles,59
corwen_sch_b,bench_busy_bank_state_read_wait,26
corwen_sch_b,bench_core_reset_ahb_okay_late,0
corwen_sch_b,bench_core_reset_ahb_okay_writes,0
corwen_sch_b,bench_core_reset_ahb_okay_wrong_data,0
corwen_sch_b,bench_core_reset_ahb_read_errors,18
corwen_sch_b,bench_core_reset_ahb_reads,24
corwen_sch_b,bench_core_reset_ahb_ready_reads,0
corwen_sch_b,bench_fabric_reset_words_faults,0
corwen_sch_b,bench_fabric_reset_words_late_phases,3
corwen_sch_b,bench_fabric_reset_words_lost_early,0
corwen_sch_b,bench_fabric_reset_words_lost_late,0
corwen_sch_b,bench_fabric_reset_words_trials,126
corwen_sch_b,bench_grants_per_cycle,1
corwen_sch_b,bench_idle_end_ns,11304
corwen_sch_b,bench_idle_start_ns,8784
corwen_sch_b,bench_paused_flag_reset_judged,40
corwen_sch_b,bench_paused_flag_reset_lost,0
corwen_sch_b,bench_paused_flag_reset_lost_late,0
corwen_sch_b,bench_paused_flag_reset_twice,0
corwen_sch_b,bench_rate_limit_shared_w0_interval,1013.5
corwen_sch_b,bench_rate_limit_shared_w1_interval,1017.2
corwen_sch_b,bench_rate_limit_shared_w2_interval,1017.2
corwen_sch_b,bench_rate_limit_shared_w3_interval,1013.5
corwen_sch_b,bench_rate_limit_shared_w4_interval,1013.5
corwen_sch_b,bench_rate_limit_shared_w5_interval,1013.5
corwen_sch_b,bench_rate_limit_shared_w6_interval,1021
corwen_sch_b,bench_rate_limit_shared_w7_interval,1028.5
corwen_sch_b,bench_reset_outputs_core_late,0
corwen_sch_b,bench_reset_outputs_core_trials,8
corwen_sch_b,bench_reset_outputs_fabric_late,0
corwen_sch_b,bench_reset_outputs_fabric_trials,7
corwen_sch_b,bench_reset_outputs_handshakes,0
corwen_sch_b,bench_stale_backlog_wait_d20,4
corwen_sch_b,bench_stale_backlog_wait_d28,4
corwen_sch_b,bench_stale_backlog_wait_d36,4
corwen_sch_b,bench_stale_backlog_wait_d44,4
corwen_sch_b,bench_stale_backlog_wait_d52,4
corwen_sch_b,bench_stale_backlog_wait_d60,4
corwen_sch_b,bench_useful_grants_per_cycle,0.6667
corwen_sch_b,cell_area_um2,19028.3
corwen_sch_b,core_area_um2,41313.3
corwen_sch_b,die_area_um2,43125.9
corwen_sch_b,excepted_endpoints,368
corwen_sch_b,exceptions,14
corwen_sch_b,hold_slack_ns,0.007303
corwen_sch_b,max_delays_ns,0.84
corwen_sch_b,period_ns,0.84
corwen_sch_b,power_mw,64.6276
corwen_sch_b,setup_slack_ns,0.009359
corwen_sch_b,synth_cells,120258
corwen_sch_b,timed_endpoints,71720
corwen_sch_b,wire_length_um,1.58776e+06
