name,figure,value
pcl_engine,bench_latency_cycles,20
pcl_engine,bench_mlookups_per_s,914.8
pcl_engine,bench_workload_end_ns,41142
pcl_engine,bench_workload_start_ns,684
pcl_engine,cell_area_um2,1817.08
pcl_engine,core_area_um2,18759.4
pcl_engine,die_area_um2,19970.6
pcl_engine,excepted_endpoints,0
pcl_engine,exceptions,1
pcl_engine,hold_slack_ns,0.007438
pcl_engine,period_ns,1
pcl_engine,power_mw,93.9701
pcl_engine,setup_slack_ns,0.07107
pcl_engine,synth_cells,8631
pcl_engine,timed_endpoints,17642
pcl_engine,wire_length_um,129501
pcl_top,bench_latency_cycles,20
pcl_top,bench_mlookups_per_s,914.8
pcl_top,bench_workload_end_ns,41142
pcl_top,bench_workload_start_ns,684
pcl_top,cell_area_um2,968.345
pcl_top,core_area_um2,90884
pcl_top,die_area_um2,92197.9
pcl_top,excepted_endpoints,854
pcl_top,exceptions,9
pcl_top,hold_slack_ns,0.007797
pcl_top,max_delays_ns,11
pcl_top,period_ns,1
pcl_top,power_mw,380.346
pcl_top,setup_slack_ns,0.021014
pcl_top,synth_cells,3945
pcl_top,timed_endpoints,9128
pcl_top,wire_length_um,110758
pcl_top_eco,bench_latency_cycles,20
pcl_top_eco,bench_mlookups_per_s,914.8
pcl_top_eco,bench_workload_end_ns,41142
pcl_top_eco,bench_workload_start_ns,684
pcl_top_eco,cell_area_um2,964.248
pcl_top_eco,core_area_um2,90884
pcl_top_eco,die_area_um2,92197.9
pcl_top_eco,excepted_endpoints,854
pcl_top_eco,exceptions,9
pcl_top_eco,hold_slack_ns,0.011098
pcl_top_eco,max_delays_ns,11
pcl_top_eco,period_ns,1
pcl_top_eco,power_mw,380.403
pcl_top_eco,setup_slack_ns,0.008683
pcl_top_eco,synth_cells,3945
pcl_top_eco,timed_endpoints,9128
pcl_top_eco,wire_length_um,111451
