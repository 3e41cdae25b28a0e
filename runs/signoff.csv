name,figure,value
pompeii_rf,bench_cache_hit_rate,0.3569
pompeii_rf,bench_contention_stall_rate,0.0076
pompeii_rf,bench_cycles,1192
pompeii_rf,bench_hit_rate,0.7224
pompeii_rf,bench_idle_window_end_ns,8299.4
pompeii_rf,bench_idle_window_start_ns,81.9
pompeii_rf,bench_issues_per_cycle,12
pompeii_rf,bench_reads_per_cycle,24
pompeii_rf,bench_stall_rate,0.164
pompeii_rf,bench_two_clusters_issues_per_cycle,4
pompeii_rf,bench_two_clusters_reads_per_cycle,8
pompeii_rf,bench_two_clusters_window_end_ns,8544.4
pompeii_rf,bench_two_clusters_window_start_ns,4304.4
pompeii_rf,bench_window_end_ns,1464.4
pompeii_rf,bench_window_start_ns,214.4
pompeii_rf,cell_area_um2,6794.64
pompeii_rf,core_area_um2,131028
pompeii_rf,die_area_um2,131740
pompeii_rf,excepted_endpoints,238
pompeii_rf,exceptions,9
pompeii_rf,hold_slack_ns,0.006437
pompeii_rf,max_delays_ns,1.25
pompeii_rf,period_ns,1.25
pompeii_rf,power_mw,245.717
pompeii_rf,setup_slack_ns,-6.81031
pompeii_rf,synth_cells,25940
pompeii_rf,timed_endpoints,45920
pompeii_rf,wire_length_um,1.06882e+06
rf_cluster,bench_cache_hit_rate,0.3569
rf_cluster,bench_contention_stall_rate,0.0076
rf_cluster,bench_cycles,1192
rf_cluster,bench_hit_rate,0.7224
rf_cluster,bench_idle_window_end_ns,8299.4
rf_cluster,bench_idle_window_start_ns,81.9
rf_cluster,bench_issues_per_cycle,12
rf_cluster,bench_reads_per_cycle,24
rf_cluster,bench_stall_rate,0.164
rf_cluster,bench_two_clusters_issues_per_cycle,4
rf_cluster,bench_two_clusters_reads_per_cycle,8
rf_cluster,bench_two_clusters_window_end_ns,8544.4
rf_cluster,bench_two_clusters_window_start_ns,4304.4
rf_cluster,bench_window_end_ns,1464.4
rf_cluster,bench_window_start_ns,214.4
rf_cluster,cell_area_um2,7935.15
rf_cluster,core_area_um2,13921.6
rf_cluster,die_area_um2,14436
rf_cluster,excepted_endpoints,430
rf_cluster,exceptions,9
rf_cluster,hold_slack_ns,0.008577
rf_cluster,max_delays_ns,1.25
rf_cluster,period_ns,1.25
rf_cluster,power_mw,35.866
rf_cluster,setup_slack_ns,-3.39948
rf_cluster,synth_cells,48477
rf_cluster,timed_endpoints,35625
rf_cluster,wire_length_um,612162
