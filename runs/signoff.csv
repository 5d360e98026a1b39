name,figure,value
walker,bench_contexts,16
walker,bench_cycles,32931
walker,bench_tests_per_cycle,8
walker,bench_window_end_ns,20307.9
walker,bench_window_start_ns,1197.9
walker,cell_area_um2,3874.5
walker,core_area_um2,12979.9
walker,die_area_um2,13227.3
walker,excepted_endpoints,0
walker,exceptions,3
walker,hold_slack_ns,0.009545
walker,period_ns,1.176
walker,power_mw,33.7329
walker,setup_slack_ns,0.125625
walker,synth_cells,19667
walker,timed_endpoints,22223
walker,wire_length_um,187976
