# Probe of balance_gated_branches on the placed top: a fresh tree as the flow builds it, then the
# gates moved, with every branch's error reported (FLW-0080, 0081, 0085). Writes nothing.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
repair_clock_inverters
set_dont_use $::env(DONT_USE_CELLS)
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -buf_list $::env(CTS_BUF_LIST)
set ::clock_tree_built 1
read_sdc $::env(RF_FUNC_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
source $::env(POMPEII_FLOW)/gated_branches.tcl
balance_gated_branches $::env(GATED_TOLERANCE) $::env(GATED_RADIUS) $::env(GATED_PASSES)
