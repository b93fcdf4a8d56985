name,figure,value
rce,bench_grants_per_kcycle,1000
rce,bench_headers_per_kcycle,999
rce,bench_single_headers_per_kcycle,440
rce,bench_single_loop_cycles_x10,91
rce,bench_workload_window_from_ns,10108
rce,bench_workload_window_to_ns,12608
rce,cell_area_um2,10975.3
rce,core_area_um2,35860.2
rce,die_area_um2,37550.4
rce,excepted_endpoints,4
rce,exceptions,6
rce,hold_slack_ns,0.01484
rce,max_delays_ns,2.25
rce,period_ns,1.25
rce,power_mw,56.4835
rce,setup_slack_ns,0.020361
rce,synth_cells,55471
rce,timed_endpoints,53358
rce,wire_length_um,816587
rce_900,bench_grants_per_kcycle,1000
rce_900,bench_headers_per_kcycle,999
rce_900,bench_single_headers_per_kcycle,440
rce_900,bench_single_loop_cycles_x10,91
rce_900,bench_workload_window_from_ns,8992
rce_900,bench_workload_window_to_ns,11216
rce_900,cell_area_um2,11343.3
rce_900,core_area_um2,35860.2
rce_900,die_area_um2,37550.4
rce_900,excepted_endpoints,8
rce_900,exceptions,8
rce_900,hold_slack_ns,0.014954
rce_900,max_delays_ns,12.111
rce_900,period_ns,1.111
rce_900,power_mw,63.3909
rce_900,setup_slack_ns,0.019485
rce_900,synth_cells,57144
rce_900,timed_endpoints,53406
rce_900,wire_length_um,849050
rce_900_hold,bench_grants_per_kcycle,1000
rce_900_hold,bench_headers_per_kcycle,999
rce_900_hold,bench_single_headers_per_kcycle,440
rce_900_hold,bench_single_loop_cycles_x10,91
rce_900_hold,bench_workload_window_from_ns,8992
rce_900_hold,bench_workload_window_to_ns,11216
rce_900_hold,cell_area_um2,11597.8
rce_900_hold,core_area_um2,35860.2
rce_900_hold,die_area_um2,37550.4
rce_900_hold,excepted_endpoints,8
rce_900_hold,exceptions,8
rce_900_hold,hold_slack_ns,0.015144
rce_900_hold,max_delays_ns,12.111
rce_900_hold,period_ns,1.111
rce_900_hold,power_mw,64.1398
rce_900_hold,setup_slack_ns,0.031648
rce_900_hold,synth_cells,56743
rce_900_hold,timed_endpoints,54438
rce_900_hold,wire_length_um,865221
rce_eco,bench_grants_per_kcycle,1000
rce_eco,bench_headers_per_kcycle,999
rce_eco,bench_single_headers_per_kcycle,440
rce_eco,bench_single_loop_cycles_x10,91
rce_eco,bench_workload_window_from_ns,10108
rce_eco,bench_workload_window_to_ns,12608
rce_eco,cell_area_um2,11173.5
rce_eco,core_area_um2,35860.2
rce_eco,die_area_um2,37550.4
rce_eco,excepted_endpoints,4
rce_eco,exceptions,6
rce_eco,hold_slack_ns,0.010799
rce_eco,max_delays_ns,2.25
rce_eco,period_ns,1.25
rce_eco,power_mw,57.007
rce_eco,setup_slack_ns,0.000228
rce_eco,synth_cells,55471
rce_eco,timed_endpoints,53358
rce_eco,wire_length_um,821452
