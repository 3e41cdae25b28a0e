# Probe of balance_gated_branches on the placed top: a fresh tree as the flow builds it, then the
# gates moved, with every branch's error reported (FLW-0080, 0081, 0085). Writes nothing. With
# GATED_PASSES=0 no gate moves, and the figures are the tree builder's own.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
repair_clock_inverters
set_dont_use $::env(DONT_USE_CELLS)
# GATED_CTS_ARGS adds options of the tree builder (such as -balance_levels) to the flow's own
set extra {}
if {[info exists ::env(GATED_CTS_ARGS)]} {
  set extra $::env(GATED_CTS_ARGS)
}
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -buf_list $::env(CTS_BUF_LIST) {*}$extra
set ::clock_tree_built 1
read_sdc $::env(RF_FUNC_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
source $::env(POMPEII_FLOW)/gated_branches.tcl
balance_gated_branches $::env(GATED_TOLERANCE) $::env(GATED_RADIUS) $::env(GATED_PASSES)
