name,figure,value
rwc_channel,bench_hit_full_ns,17
rwc_channel,bench_hit_half_ns,22
rwc_channel,bench_read_drift_gbps,128
rwc_channel,bench_read_gbps,128
rwc_channel,bench_read_random_gbps,101.31
rwc_channel,bench_sf_many_sets_gbps,32
rwc_channel,bench_sf_one_set_gbps,32
rwc_channel,bench_workload_end_ns,9167.5
rwc_channel,bench_workload_start_ns,2197.5
rwc_channel,cell_area_um2,7047.05
rwc_channel,core_area_um2,10549.7
rwc_channel,die_area_um2,11026.1
rwc_channel,excepted_endpoints,14726
rwc_channel,exceptions,40
rwc_channel,hold_slack_ns,0.003819
rwc_channel,max_delays_ns,3
rwc_channel,period_ns,1
rwc_channel,power_mw,8.78474
rwc_channel,setup_slack_ns,0.002104
rwc_channel,synth_cells,31311
rwc_channel,timed_endpoints,75022
rwc_channel,wire_length_um,291659
