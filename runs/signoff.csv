name,figure,value
bpu,bench_blocks_per_kcycle,1000
bpu,bench_workload_end_ns,3212
bpu,bench_workload_start_ns,988
bpu,cell_area_um2,7840.31
bpu,core_area_um2,23006.9
bpu,die_area_um2,23685
bpu,excepted_endpoints,43143
bpu,exceptions,12
bpu,hold_slack_ns,0.004072
bpu,max_delays_ns,1.111
bpu,period_ns,1.111
bpu,power_mw,77.2394
bpu,setup_slack_ns,0.036138
bpu,synth_cells,42028
bpu,timed_endpoints,90677
bpu,wire_length_um,397355
