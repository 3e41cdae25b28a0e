name,figure,value
rf_cluster,cell_area_um2,5911.74
rf_cluster,core_area_um2,12135.2
rf_cluster,die_area_um2,12615.8
rf_cluster,hold_slack_ns,0.002199
rf_cluster,period_ns,1.25
rf_cluster,power_mw,28.4014
rf_cluster,setup_slack_ns,-0.036196
rf_cluster,synth_cells,37490
rf_cluster,wire_length_um,395541
