# Probe of balance_gated_branches on the placed top: a fresh tree as the flow builds it, then the
# gates moved, with every branch's error reported (FLW-0080, 0081, 0085). Writes nothing. With
# GATED_PASSES=0 no gate moves, and the figures are the tree builder's own.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
repair_clock_inverters
set_dont_use $::env(DONT_USE_CELLS)
# GATED_CTS_ARGS, when given, replaces the tree builder's options that the flow uses (buffer list aside)
set cts_args {-sink_clustering_enable -repair_clock_nets}
if {[info exists ::env(GATED_CTS_ARGS)] && $::env(GATED_CTS_ARGS) ne ""} {
  set cts_args $::env(GATED_CTS_ARGS)
}
clock_tree_synthesis {*}$cts_args -buf_list $::env(CTS_BUF_LIST)
set ::clock_tree_built 1
read_sdc $::env(RF_FUNC_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
source $::env(POMPEII_FLOW)/gated_branches.tcl
balance_gated_branches $::env(GATED_TOLERANCE) $::env(GATED_RADIUS) $::env(GATED_PASSES)
