# PROBE OF THRESHOLD SWAPS ON A FINAL DATABASE (a probe, not a stage of the flow; writes nothing)
# Loads 6_final.odb with its SDC, any further SDC files in RF_PROBE_SDC (such as the case analysis
# of the functional mode), the parasitics in RF_PROBE_SPEF_SLOW and RF_PROBE_SPEF_FAST, and reports
# the worst setup at the slow corner and the worst hold at the fast corner as they stand and with
# each swap of RF_PROBE_SWAPS (INSTANCE:MASTER ...) applied alone and then all together.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
if {[info exists ::env(RF_PROBE_SDC)]} {
  foreach file $::env(RF_PROBE_SDC) {
    read_sdc $file
  }
}
read_spef -corner slow $::env(RF_PROBE_SPEF_SLOW)
read_spef -corner fast $::env(RF_PROBE_SPEF_FAST)
set_propagated_clock [all_clocks]

proc probe_report {tag} {
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  puts [format "PROBE %-50s setup slow %7.1f ps TNS %8.1f ps, hold fast %6.1f ps TNS %7.1f ps" $tag \
    [expr {1e12 * [sta::worst_slack_scene $slow max]}] \
    [expr {1e12 * [sta::total_negative_slack_scene_cmd $slow max]}] \
    [expr {1e12 * [sta::worst_slack_scene $fast min]}] \
    [expr {1e12 * [sta::total_negative_slack_scene_cmd $fast min]}]]
}

probe_report "as built"
set swaps $::env(RF_PROBE_SWAPS)
set originals {}
foreach swap $swaps {
  lassign [split $swap :] inst master
  set old [get_property [get_cells $inst] ref_name]
  lappend originals $inst:$old
  replace_cell $inst $master
  probe_report "$inst $old to $master"
  replace_cell $inst $old
}
foreach swap $swaps {
  lassign [split $swap :] inst master
  replace_cell $inst $master
}
probe_report "all swaps"
report_checks -path_delay max -scenes slow -group_path_count 3 -sort_by_slack -format full_clock_expanded
report_checks -path_delay min -scenes fast -group_path_count 3 -sort_by_slack -format full_clock_expanded
