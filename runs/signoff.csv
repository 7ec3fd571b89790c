name,figure,value
ecmp_partition,bench_latency_cycles,8
ecmp_partition,bench_results_per_cycle,1
ecmp_partition,cell_area_um2,2155.71
ecmp_partition,core_area_um2,13194.3
ecmp_partition,die_area_um2,13695.9
ecmp_partition,excepted_endpoints,0
ecmp_partition,exceptions,2
ecmp_partition,hold_slack_ns,0.010027
ecmp_partition,period_ns,1
ecmp_partition,power_mw,38.3424
ecmp_partition,setup_slack_ns,0.022351
ecmp_partition,synth_cells,13868
ecmp_partition,timed_endpoints,11324
ecmp_partition,wire_length_um,125809
ecmp_top,bench_latency_cycles,8
ecmp_top,bench_results_per_cycle,1
ecmp_top,cell_area_um2,2526.48
ecmp_top,core_area_um2,77411.6
ecmp_top,die_area_um2,78872
ecmp_top,excepted_endpoints,0
ecmp_top,exceptions,2
ecmp_top,hold_slack_ns,0.010102
ecmp_top,period_ns,1
ecmp_top,power_mw,165.938
ecmp_top,setup_slack_ns,0.01624
ecmp_top,synth_cells,14710
ecmp_top,timed_endpoints,12204
ecmp_top,wire_length_um,227905
