name,figure,value
ecmp_partition,bench_latency_cycles,8
ecmp_partition,bench_results_per_cycle,1
ecmp_partition,cell_area_um2,2271.59
ecmp_partition,core_area_um2,13157
ecmp_partition,die_area_um2,13660.9
ecmp_partition,excepted_endpoints,0
ecmp_partition,exceptions,2
ecmp_partition,hold_slack_ns,0.004836
ecmp_partition,period_ns,1
ecmp_partition,power_mw,38.2935
ecmp_partition,setup_slack_ns,0.009264
ecmp_partition,synth_cells,13714
ecmp_partition,timed_endpoints,11328
ecmp_partition,wire_length_um,148641
