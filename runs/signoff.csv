name,figure,value
toa_partition,bench_close_to_marker_cycles,20
toa_partition,bench_lost_hits,0
toa_partition,bench_offered_hits_per_cycle,1.8
toa_partition,bench_traffic_from_ns,163.5
toa_partition,bench_traffic_to_ns,100146
toa_partition,cell_area_um2,469797
toa_partition,core_area_um2,1.28135e+06
toa_partition,die_area_um2,1.2925e+06
toa_partition,excepted_endpoints,0
toa_partition,exceptions,4
toa_partition,hold_slack_ns,0.050722
toa_partition,period_ns,8.333
toa_partition,power_mw,21.4726
toa_partition,setup_slack_ns,0.016577
toa_partition,synth_cells,14443
toa_partition,timed_endpoints,17378
toa_partition,wire_length_um,1.58476e+06
toa_top,bench_close_to_marker_cycles,20
toa_top,bench_lost_hits,0
toa_top,bench_offered_hits_per_cycle,1.8
toa_top,bench_traffic_from_ns,163.5
toa_top,bench_traffic_to_ns,100146
toa_top,cell_area_um2,1.17401e+06
toa_top,core_area_um2,7.70218e+06
toa_top,die_area_um2,7.73821e+06
toa_top,excepted_endpoints,0
toa_top,exceptions,7
toa_top,hold_slack_ns,0.049148
toa_top,period_ns,8.333
toa_top,power_mw,142.204
toa_top,setup_slack_ns,0.19874
toa_top,synth_cells,31925
toa_top,timed_endpoints,42236
toa_top,wire_length_um,4.77772e+06
