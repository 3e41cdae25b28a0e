source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)

# ONE CORNER
# With several corners loaded, write_timing_model gives every view the slow clock-to-output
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
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# CONSTRAINTS WITHOUT PORT DRIVERS
# The model would otherwise count the clock port's driving cell into every arc, and the top has its own
set sdc_in [open $::env(RF_FUNC_SDC)]
set kept {}
set dropped 0
foreach line [split [read $sdc_in] "\n"] {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    incr dropped
    continue
  }
  lappend kept $line
}
close $sdc_in
if {$dropped == 0} {
  utl::error FLW 970 "No set_driving_cell found in $::env(RF_FUNC_SDC)"
}
set view_sdc $views/rf_cluster_views_$corner.sdc
set sdc_out [open $view_sdc w]
puts $sdc_out [join $kept "\n"]
close $sdc_out

set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

# write_timing_model adds the source latency to every arc
set_clock_latency -source 0 [all_clocks]
# The top's tree leads each partition's clock pin by this mean latency of its registers
set latency [open $views/rf_cluster_latency_$corner.txt w]
puts $latency [format %.1f [mean_clock_arrival clk]]
close $latency

write_timing_model -scene $corner -library_name rf_cluster_$corner -cell_name rf_cluster $views/rf_cluster_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/rf_cluster.lef
}
