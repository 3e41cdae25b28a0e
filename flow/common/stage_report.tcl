source $::env(RF_FLOW_COMMON)/cell_count.tcl

# STAGE SUMMARY
# Setup and hold at both corners, worst paths and the cell mix, under REPORTS_DIR/STAGE_*
proc report_stage {stage} {
  set report [open $::env(REPORTS_DIR)/${stage}_timing.rpt w]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach {check side} {setup max hold min} {
      set worst [expr {1e12 * [sta::worst_slack_scene $scene $side]}]
      set total [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $side]}]
      set line [format "%-5s %-4s WNS %8.1f ps  TNS %10.1f ps" $check $corner $worst $total]
      puts $line
      puts $report $line
    }
  }
  close $report

  report_checks -path_delay max -scenes slow -group_path_count 5 -sort_by_slack -fields {fanout cap slew} \
    -format full_clock_expanded > $::env(REPORTS_DIR)/${stage}_paths.rpt
  report_checks -path_delay min -scenes fast -group_path_count 5 -sort_by_slack -fields {fanout cap slew} \
    -format full_clock_expanded >> $::env(REPORTS_DIR)/${stage}_paths.rpt

  report_cell_mix $::env(REPORTS_DIR)/${stage}_cells.rpt
}
