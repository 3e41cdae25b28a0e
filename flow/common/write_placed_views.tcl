source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)

# ONE CORNER
# Early views of the placed partition let the top synthesize before the partition is routed.
# Clocks are ideal and parasitics estimated, so they serve synthesis and early checks only.
set corner $::env(RF_VIEW_CORNER)
set views $::env(RF_VIEWS_DIR)
define_corners $corner
if {$corner eq "typical"} {
  set lib_files [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]
} else {
  set lib_files $::env([string toupper $corner]_LIB_FILES)
}
foreach lib_file $lib_files {
  read_liberty -corner $corner $lib_file
}
# Early views come from the placed database with ideal clocks, or from the globally routed one
# with the built tree, whose clock latency is close to the routed partition's
set stage [expr {[info exists ::env(RF_VIEW_STAGE)] ? $::env(RF_VIEW_STAGE) : "3_place"}]
read_db $::env(RESULTS_DIR)/$stage.odb

# CONSTRAINTS WITHOUT PORT DRIVERS
set sdc_in [open $::env(RF_FUNC_SDC)]
set kept {}
foreach line [split [read $sdc_in] "\n"] {
  if {![regexp {^\s*set_driving_cell\s} $line]} {
    lappend kept $line
  }
}
close $sdc_in
set view_sdc $views/rf_cluster_views_$corner.sdc
set sdc_out [open $view_sdc w]
puts $sdc_out [join $kept "\n"]
close $sdc_out
if {$stage eq "5_1_grt"} {
  set ::clock_tree_built 1
}
read_sdc $view_sdc

source $::env(LAYER_PARASITICS_FILE)
if {$stage eq "5_1_grt"} {
  set_propagated_clock [all_clocks]
  set_clock_latency -source 0 [all_clocks]
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
# The top's tree leads each partition's clock pin by this mean latency of its registers
set latency [open $views/rf_cluster_latency_$corner.txt w]
puts $latency [format %.1f [mean_clock_arrival clk]]
close $latency

write_timing_model -scene $corner -library_name rf_cluster_$corner -cell_name rf_cluster $views/rf_cluster_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/rf_cluster.lef
}
