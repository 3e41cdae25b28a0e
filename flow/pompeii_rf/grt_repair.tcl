# SLEW REPAIR ON THE GLOBAL ROUTE
# Over the partitions only M7 is free, so result wires detour through the channels, and the
# placement estimate misses them: T9's global route had 3,963 slew and capacitance violations
# and 1.18 ns of slew at a broadcast register. repair_design on global-route parasitics left 9,
# moved setup at FF from -108.5 to +65.1 ps and setup TNS at SS from -77,313 to -53,531 ps, and the
# incremental global route took 19 s (a probe on T9's 5_1_grt.odb). Timing repair after global
# routing stays off (in T3 it stopped for over 20 minutes on one net); hold repair runs.
estimate_parasitics -global_routing
repair_design -slew_margin 10 -cap_margin 10
# Hold is repaired here too, on the global route's parasitics: T10's hook left hold at -48.6 ps at
# FF and -64.8 ps at SS after the slew repair, and its sign-off run read -60.4 ps at SS. The margin is
# the partition's.
repair_timing -hold -hold_margin 10 -verbose
global_route -start_incremental
detailed_placement
# The repair's buffers left three gcells in the band over capacity by one track each in T13, and the
# incremental route stops the flow on any overflow. The detailed router takes them.
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt
check_placement -verbose

source $::env(RF_FLOW_COMMON)/report_routed.tcl
