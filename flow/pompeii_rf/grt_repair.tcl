# REPAIR ON THE GLOBAL ROUTE
# The band's long wires are repaired on global-route parasitics, since the placement estimate
# misses them. On T14's global route, whose hook repaired slew and hold only, setup read -362.9 ps
# at SS (TNS -81,174 ps) on result wires along the band, where a BUFx24 drove 70.6 fF and the next
# buffer arrived 606 ps later. A probe on that database with wires held to 100 um and setup repair
# took it to -197.7 ps, then to -123.9 ps (TNS -4,210 ps, 75 endpoints) in about 25 minutes
# on three threads. T3's repair at this stage stopped for over 20 minutes on one net; the pass
# bound keeps this one finite.
estimate_parasitics -global_routing
repair_design -slew_margin 10 -cap_margin 10 -max_wire_length 100
# Buffers stay: in T16 the setup repair removed 35 of repair_design's buffers and the incremental
# parasitics update then stopped the stage (DRT-9419, a removed instance still in the router's pin
# access set) after 71 minutes. Its worst slack had not moved after the first passes (-173.2 ps),
# so the passes are bounded lower too.
# Gates are not cloned: in T18 the repair cloned a driver (clone19296), the router could not restore
# the clone's input from the guides (GRT-0304), and its pin access then stopped the stage with signal
# 11 (FlexPA::genInstRowPattern) 1 h 23 min in; the repair's worst slack had not moved for the
# last 50 iterations before it.
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 60 -skip_buffer_removal \
  -skip_gate_cloning -verbose
# Hold is repaired here too, on the global route's parasitics, with 20 ps of margin, which covers
# what the incremental and detailed routes that follow take from the shortest paths.
repair_timing -hold -hold_margin 20 -verbose
global_route -start_incremental
detailed_placement
# The repair's buffers left three gcells in the band over capacity by one track each in T13, and the
# incremental route stops the flow on any overflow. The detailed router takes them.
# The incremental route weighs layer resistance when the global route did (ENABLE_RESISTANCE_AWARE = 1).
set resistance_aware [expr {[info exists ::env(ENABLE_RESISTANCE_AWARE)] && $::env(ENABLE_RESISTANCE_AWARE) == 1 ? "-resistance_aware" : ""}]
global_route -end_incremental -allow_congestion {*}$resistance_aware \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt
check_placement -verbose

source $::env(RF_FLOW_COMMON)/report_routed.tcl
source $::env(POMPEII_FLOW)/grt_clock_report.tcl
