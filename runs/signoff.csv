name,figure,value
engine,bench_contexts,16
engine,bench_cycles,32934
engine,bench_tests_per_cycle,8
engine,bench_window_end_ns,20310.4
engine,bench_window_start_ns,1200.4
engine,cell_area_um2,7811.57
engine,core_area_um2,148142
engine,die_area_um2,148142
engine,excepted_endpoints,255
engine,exceptions,11
engine,giga_tests_per_s,6.80272
engine,hold_slack_ns,0.008869
engine,max_delays_ns,1.176
engine,pair_rate_to_plan,1
engine,period_ns,1.176
engine,power_mw,277.605
engine,setup_slack_ns,0.08762
engine,synth_cells,26799
engine,timed_endpoints,49892
engine,wire_length_um,791455
engine-eco,bench_contexts,16
engine-eco,bench_cycles,32934
engine-eco,bench_tests_per_cycle,8
engine-eco,bench_window_end_ns,20310.4
engine-eco,bench_window_start_ns,1200.4
engine-eco,cell_area_um2,7810.78
engine-eco,core_area_um2,148142
engine-eco,die_area_um2,148142
engine-eco,eco_changed_cells_pct,2.56766
engine-eco,excepted_endpoints,255
engine-eco,exceptions,11
engine-eco,giga_tests_per_s,6.80272
engine-eco,hold_slack_ns,0.008869
engine-eco,max_delays_ns,1.176
engine-eco,pair_rate_to_plan,1
engine-eco,period_ns,1.176
engine-eco,power_mw,277.632
engine-eco,setup_slack_ns,0.087786
engine-eco,synth_cells,26799
engine-eco,timed_endpoints,49892
engine-eco,wire_length_um,795511
engine-eco-leaf,bench_contexts,16
engine-eco-leaf,bench_cycles,32934
engine-eco-leaf,bench_tests_per_cycle,8
engine-eco-leaf,bench_window_end_ns,20310.4
engine-eco-leaf,bench_window_start_ns,1200.4
engine-eco-leaf,cell_area_um2,7810.78
engine-eco-leaf,core_area_um2,148142
engine-eco-leaf,die_area_um2,148142
engine-eco-leaf,eco_changed_cells_pct,2.56766
engine-eco-leaf,excepted_endpoints,255
engine-eco-leaf,exceptions,11
engine-eco-leaf,giga_tests_per_s,6.80272
engine-eco-leaf,hold_slack_ns,0.008869
engine-eco-leaf,max_delays_ns,1.176
engine-eco-leaf,pair_rate_to_plan,1
engine-eco-leaf,period_ns,1.176
engine-eco-leaf,power_mw,277.651
engine-eco-leaf,setup_slack_ns,0.087786
engine-eco-leaf,synth_cells,26799
engine-eco-leaf,timed_endpoints,49892
engine-eco-leaf,wire_length_um,795511
engine-leaf,bench_contexts,16
engine-leaf,bench_cycles,32934
engine-leaf,bench_tests_per_cycle,8
engine-leaf,bench_window_end_ns,20310.4
engine-leaf,bench_window_start_ns,1200.4
engine-leaf,cell_area_um2,7811.57
engine-leaf,core_area_um2,148142
engine-leaf,die_area_um2,148142
engine-leaf,excepted_endpoints,255
engine-leaf,exceptions,11
engine-leaf,giga_tests_per_s,6.80272
engine-leaf,hold_slack_ns,0.008869
engine-leaf,max_delays_ns,1.176
engine-leaf,pair_rate_to_plan,1
engine-leaf,period_ns,1.176
engine-leaf,power_mw,277.624
engine-leaf,setup_slack_ns,0.08763
engine-leaf,synth_cells,26799
engine-leaf,timed_endpoints,49892
engine-leaf,wire_length_um,791455
engine_1000,bench_contexts,16
engine_1000,bench_cycles,32934
engine_1000,bench_tests_per_cycle,8
engine_1000,bench_window_end_ns,17400.4
engine_1000,bench_window_start_ns,1040.4
engine_1000,cell_area_um2,8356.26
engine_1000,core_area_um2,148142
engine_1000,die_area_um2,148142
engine_1000,excepted_endpoints,255
engine_1000,exceptions,11
engine_1000,giga_tests_per_s,8
engine_1000,hold_slack_ns,0.007284
engine_1000,max_delays_ns,1
engine_1000,pair_rate_to_plan,1
engine_1000,period_ns,1
engine_1000,power_mw,327.036
engine_1000,setup_slack_ns,0.028005
engine_1000,synth_cells,27016
engine_1000,timed_endpoints,50278
engine_1000,wire_length_um,879718
engine_1000-eco,bench_contexts,16
engine_1000-eco,bench_cycles,32934
engine_1000-eco,bench_tests_per_cycle,8
engine_1000-eco,bench_window_end_ns,17400.4
engine_1000-eco,bench_window_start_ns,1040.4
engine_1000-eco,cell_area_um2,8365.09
engine_1000-eco,core_area_um2,148142
engine_1000-eco,die_area_um2,148142
engine_1000-eco,eco_changed_cells_pct,1.0787
engine_1000-eco,excepted_endpoints,255
engine_1000-eco,exceptions,11
engine_1000-eco,giga_tests_per_s,8
engine_1000-eco,hold_slack_ns,0.007284
engine_1000-eco,max_delays_ns,1
engine_1000-eco,pair_rate_to_plan,1
engine_1000-eco,period_ns,1
engine_1000-eco,power_mw,327.068
engine_1000-eco,setup_slack_ns,0.039345
engine_1000-eco,synth_cells,27016
engine_1000-eco,timed_endpoints,50278
engine_1000-eco,wire_length_um,883803
engine_1000-eco-leaf,bench_contexts,16
engine_1000-eco-leaf,bench_cycles,32934
engine_1000-eco-leaf,bench_tests_per_cycle,8
engine_1000-eco-leaf,bench_window_end_ns,17400.4
engine_1000-eco-leaf,bench_window_start_ns,1040.4
engine_1000-eco-leaf,cell_area_um2,8365.09
engine_1000-eco-leaf,core_area_um2,148142
engine_1000-eco-leaf,die_area_um2,148142
engine_1000-eco-leaf,eco_changed_cells_pct,1.0787
engine_1000-eco-leaf,excepted_endpoints,255
engine_1000-eco-leaf,exceptions,11
engine_1000-eco-leaf,giga_tests_per_s,8
engine_1000-eco-leaf,hold_slack_ns,0.007284
engine_1000-eco-leaf,max_delays_ns,1
engine_1000-eco-leaf,pair_rate_to_plan,1
engine_1000-eco-leaf,period_ns,1
engine_1000-eco-leaf,power_mw,327.089
engine_1000-eco-leaf,setup_slack_ns,0.039349
engine_1000-eco-leaf,synth_cells,27016
engine_1000-eco-leaf,timed_endpoints,50278
engine_1000-eco-leaf,wire_length_um,883803
engine_1000-leaf,bench_contexts,16
engine_1000-leaf,bench_cycles,32934
engine_1000-leaf,bench_tests_per_cycle,8
engine_1000-leaf,bench_window_end_ns,17400.4
engine_1000-leaf,bench_window_start_ns,1040.4
engine_1000-leaf,cell_area_um2,8356.26
engine_1000-leaf,core_area_um2,148142
engine_1000-leaf,die_area_um2,148142
engine_1000-leaf,excepted_endpoints,255
engine_1000-leaf,exceptions,11
engine_1000-leaf,giga_tests_per_s,8
engine_1000-leaf,hold_slack_ns,0.007284
engine_1000-leaf,max_delays_ns,1
engine_1000-leaf,pair_rate_to_plan,1
engine_1000-leaf,period_ns,1
engine_1000-leaf,power_mw,327.057
engine_1000-leaf,setup_slack_ns,0.028005
engine_1000-leaf,synth_cells,27016
engine_1000-leaf,timed_endpoints,50278
engine_1000-leaf,wire_length_um,879718
walker,bench_contexts,16
walker,bench_cycles,32934
walker,bench_tests_per_cycle,8
walker,bench_window_end_ns,20310.4
walker,bench_window_start_ns,1200.4
walker,cell_area_um2,3928.36
walker,core_area_um2,12979.9
walker,die_area_um2,13227.3
walker,excepted_endpoints,0
walker,exceptions,3
walker,hold_slack_ns,0.010303
walker,period_ns,1.176
walker,power_mw,33.8678
walker,setup_slack_ns,0.116642
walker,synth_cells,19667
walker,timed_endpoints,22279
walker,wire_length_um,190507
walker-leaf,bench_contexts,16
walker-leaf,bench_cycles,32934
walker-leaf,bench_tests_per_cycle,8
walker-leaf,bench_window_end_ns,20310.4
walker-leaf,bench_window_start_ns,1200.4
walker-leaf,cell_area_um2,3928.36
walker-leaf,core_area_um2,12979.9
walker-leaf,die_area_um2,13227.3
walker-leaf,excepted_endpoints,0
walker-leaf,exceptions,3
walker-leaf,hold_slack_ns,0.010303
walker-leaf,period_ns,1.176
walker-leaf,power_mw,33.8702
walker-leaf,setup_slack_ns,0.118676
walker-leaf,synth_cells,19657
walker-leaf,timed_endpoints,22279
walker-leaf,wire_length_um,190786
walker_1000,bench_contexts,16
walker_1000,bench_cycles,32934
walker_1000,bench_tests_per_cycle,8
walker_1000,bench_window_end_ns,17400.4
walker_1000,bench_window_start_ns,1040.4
walker_1000,cell_area_um2,3933.84
walker_1000,core_area_um2,13043.6
walker_1000,die_area_um2,13291.5
walker_1000,excepted_endpoints,0
walker_1000,exceptions,3
walker_1000,hold_slack_ns,0.011599
walker_1000,period_ns,1
walker_1000,power_mw,39.6928
walker_1000,setup_slack_ns,0.117385
walker_1000,synth_cells,19867
walker_1000,timed_endpoints,22223
walker_1000,wire_length_um,178210
walker_1000-leaf,bench_contexts,16
walker_1000-leaf,bench_cycles,32934
walker_1000-leaf,bench_tests_per_cycle,8
walker_1000-leaf,bench_window_end_ns,17400.4
walker_1000-leaf,bench_window_start_ns,1040.4
walker_1000-leaf,cell_area_um2,3934.33
walker_1000-leaf,core_area_um2,13043.6
walker_1000-leaf,die_area_um2,13291.5
walker_1000-leaf,eco_changed_cells_pct,0.0281781
walker_1000-leaf,excepted_endpoints,0
walker_1000-leaf,exceptions,3
walker_1000-leaf,hold_slack_ns,0.011602
walker_1000-leaf,period_ns,1
walker_1000-leaf,power_mw,39.6953
walker_1000-leaf,setup_slack_ns,0.117387
walker_1000-leaf,synth_cells,20002
walker_1000-leaf,timed_endpoints,22223
walker_1000-leaf,wire_length_um,178648
