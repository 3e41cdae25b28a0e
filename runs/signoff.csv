name,figure,value
rf_cluster,bench_cache_hit_rate,0.3552
rf_cluster,bench_contention_stall_rate,0.0101
rf_cluster,bench_cycles,1184
rf_cluster,bench_hit_rate,0.7278
rf_cluster,bench_idle_window_end_ns,8299.4
rf_cluster,bench_idle_window_start_ns,81.9
rf_cluster,bench_issues_per_cycle,12
rf_cluster,bench_reads_per_cycle,24
rf_cluster,bench_stall_rate,0.1576
rf_cluster,bench_two_clusters_issues_per_cycle,4
rf_cluster,bench_two_clusters_reads_per_cycle,8
rf_cluster,bench_two_clusters_window_end_ns,8544.4
rf_cluster,bench_two_clusters_window_start_ns,4304.4
rf_cluster,bench_window_end_ns,1464.4
rf_cluster,bench_window_start_ns,214.4
rf_cluster,cell_area_um2,5911.74
rf_cluster,core_area_um2,12135.2
rf_cluster,die_area_um2,12615.8
rf_cluster,excepted_endpoints,276
rf_cluster,exceptions,10
rf_cluster,hold_slack_ns,0.002199
rf_cluster,max_delays_ns,1.25
rf_cluster,period_ns,1.25
rf_cluster,power_mw,28.5921
rf_cluster,setup_slack_ns,-0.000119
rf_cluster,synth_cells,37490
rf_cluster,timed_endpoints,25992
rf_cluster,wire_length_um,395541
