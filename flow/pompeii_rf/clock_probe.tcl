# CLOCK LEAF PROBE (report only, writes no database)
# The tree database of the top, routed globally as the flow does, with or without a repair of the
# clock nets' wire length first (RF_PROBE_CLOCK_WIRE, in um; empty for none), and the clock sinks
# with the largest slew on the global route's parasitics (flow/pompeii_rf/grt_clock_report.tcl).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
if {[info exists ::env(RF_PROBE_CLOCK_WIRE)] && $::env(RF_PROBE_CLOCK_WIRE) ne ""} {
  set before [llength [[ord::get_db_block] getInsts]]
  repair_clock_nets -max_wire_length $::env(RF_PROBE_CLOCK_WIRE)
  detailed_placement
  puts "clock probe: repair_clock_nets -max_wire_length $::env(RF_PROBE_CLOCK_WIRE) added [expr {[llength [[ord::get_db_block] getInsts]] - $before}] cells"
}
source $::env(PRE_GLOBAL_ROUTE_TCL)
source $::env(FASTROUTE_TCL)
global_route -allow_congestion
estimate_parasitics -global_routing
source $::env(POMPEII_FLOW)/grt_clock_report.tcl
