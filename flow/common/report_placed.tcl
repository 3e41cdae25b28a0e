source $::env(RF_FLOW_COMMON)/cell_count.tcl

# Cells added by buffering and repair still need their supply pins joined to the grid
source $::env(RF_FLOW_COMMON)/global_connect.tcl

source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# PLACED TIMING
set report_file $::env(REPORTS_DIR)/3_placed_timing.rpt
set setup_wns [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}]
set setup_tns [expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]}]
set hold_wns [expr {1e12 * [sta::worst_slack_scene [sta::find_scene fast] min]}]

set report [open $report_file w]
foreach channel [list stdout $report] {
  puts $channel [format "setup WNS (slow)   %.1f ps" $setup_wns]
  puts $channel [format "setup TNS (slow)   %.1f ps" $setup_tns]
  puts $channel [format "hold WNS (fast)    %.1f ps, ideal clocks" $hold_wns]
  puts $channel ""
  puts $channel [format "%9s %6s  %-50s %s" slack levels startpoint endpoint]
}

# Worst endpoints with their logic depth, for feedback to the RTL
set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 30 -endpoint_path_count 1 -sort_by_slack]
foreach path [lrange $paths 0 29] {
  set levels 0
  foreach point [lrange [get_property $path points] 1 end] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      incr levels
    }
  }
  set line [format "%9.1f %6d  %-50s %s" [get_property $path slack] $levels \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  puts $line
  puts $report $line
}
close $report

report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack -fields {fanout cap slew} \
  -format full_clock_expanded > $::env(REPORTS_DIR)/3_placed_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -sort_by_slack -fields {fanout cap slew} \
  -format full_clock_expanded >> $::env(REPORTS_DIR)/3_placed_paths.rpt

report_cell_mix $::env(REPORTS_DIR)/3_placed_cells.rpt
