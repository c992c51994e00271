name,figure,value
mset_top,bench_line_cycles,8737
mset_top,bench_power_from_ns,26882
mset_top,bench_power_to_ns,293439
mset_top,bench_window_cycles,138
mset_top,cell_area_um2,261235
mset_top,core_area_um2,1.1755e+07
mset_top,die_area_um2,1.21882e+07
mset_top,excepted_endpoints,4018
mset_top,exceptions,15
mset_top,hold_slack_ns,0.048143
mset_top,max_delays_ns,8.333
mset_top,period_ns,8.333
mset_top,power_mw,352.921
mset_top,setup_slack_ns,0.114027
mset_top,synth_cells,6096
mset_top,timed_endpoints,23248
mset_top,wire_length_um,2.61665e+06
mset_tracker,bench_line_cycles,8737
mset_tracker,bench_power_from_ns,26882
mset_tracker,bench_power_to_ns,293439
mset_tracker,bench_window_cycles,138
mset_tracker,cell_area_um2,926436
mset_tracker,core_area_um2,2.27027e+06
mset_tracker,die_area_um2,2.34368e+06
mset_tracker,excepted_endpoints,0
mset_tracker,exceptions,9
mset_tracker,hold_slack_ns,0.042933
mset_tracker,period_ns,8.333
mset_tracker,power_mw,79.3523
mset_tracker,setup_slack_ns,0.231482
mset_tracker,synth_cells,108842
mset_tracker,timed_endpoints,41667
mset_tracker,wire_length_um,3.36056e+06
