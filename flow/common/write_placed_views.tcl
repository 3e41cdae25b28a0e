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
read_db $::env(RESULTS_DIR)/3_place.odb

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
read_sdc $view_sdc

source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
write_timing_model -scene $corner -library_name rf_cluster_$corner -cell_name rf_cluster $views/rf_cluster_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/rf_cluster.lef
}
