name,figure,value
toa_partition,bench_lost_hits,0
toa_partition,bench_offered_hits_per_cycle,1.8119
toa_partition,cell_area_um2,472372
toa_partition,core_area_um2,1.28135e+06
toa_partition,die_area_um2,1.2925e+06
toa_partition,excepted_endpoints,0
toa_partition,exceptions,4
toa_partition,hold_slack_ns,0.013419
toa_partition,period_ns,8.333
toa_partition,power_mw,21.0868
toa_partition,setup_slack_ns,0.106034
toa_partition,synth_cells,15260
toa_partition,timed_endpoints,17254
toa_partition,wire_length_um,1.62882e+06
toa_top,bench_lost_hits,0
toa_top,bench_offered_hits_per_cycle,1.8119
toa_top,cell_area_um2,970308
toa_top,core_area_um2,7.70218e+06
toa_top,die_area_um2,7.73821e+06
toa_top,excepted_endpoints,0
toa_top,exceptions,7
toa_top,hold_slack_ns,0.038995
toa_top,period_ns,8.333
toa_top,power_mw,132.531
toa_top,setup_slack_ns,0.244822
toa_top,synth_cells,27907
toa_top,timed_endpoints,35946
toa_top,wire_length_um,4.05923e+06
