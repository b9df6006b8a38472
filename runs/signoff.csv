name,figure,value
bpu,bench_blocks_per_kcycle,1000
bpu,bench_workload_end_ns,3212
bpu,bench_workload_start_ns,988
bpu,cell_area_um2,7715.07
bpu,core_area_um2,23006.9
bpu,die_area_um2,23685
bpu,excepted_endpoints,43238
bpu,exceptions,14
bpu,hold_slack_ns,0.007816
bpu,max_delays_ns,1.111
bpu,multicycles,3
bpu,period_ns,1.111
bpu,power_mw,77.5677
bpu,setup_slack_ns,0.01633
bpu,synth_cells,41681
bpu,timed_endpoints,91407
bpu,wire_length_um,421994
bpu_1_2,bench_blocks_per_kcycle,1000
bpu_1_2,bench_workload_end_ns,3212
bpu_1_2,bench_workload_start_ns,988
bpu_1_2,cell_area_um2,7715.07
bpu_1_2,core_area_um2,23006.9
bpu_1_2,die_area_um2,23685
bpu_1_2,excepted_endpoints,43238
bpu_1_2,exceptions,14
bpu_1_2,hold_slack_ns,0.007817
bpu_1_2,max_delays_ns,1.111
bpu_1_2,multicycles,3
bpu_1_2,period_ns,1.111
bpu_1_2,power_mw,77.5687
bpu_1_2,setup_slack_ns,0.016331
bpu_1_2,synth_cells,42215
bpu_1_2,timed_endpoints,91407
bpu_1_2,wire_length_um,422471
bpu_1ghz,bench_blocks_per_kcycle,1000
bpu_1ghz,bench_workload_end_ns,2891.5
bpu_1ghz,bench_workload_start_ns,891.5
bpu_1ghz,cell_area_um2,8815.88
bpu_1ghz,core_area_um2,23006.9
bpu_1ghz,die_area_um2,23685
bpu_1ghz,excepted_endpoints,43570
bpu_1ghz,exceptions,14
bpu_1ghz,hold_slack_ns,0.009692
bpu_1ghz,max_delays_ns,1
bpu_1ghz,multicycles,3
bpu_1ghz,period_ns,1
bpu_1ghz,power_mw,93.6875
bpu_1ghz,setup_slack_ns,0.022473
bpu_1ghz,synth_cells,49704
bpu_1ghz,timed_endpoints,91865
bpu_1ghz,wire_length_um,533105
