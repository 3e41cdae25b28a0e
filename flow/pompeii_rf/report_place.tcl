source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set reports $::env(REPORTS_DIR)

# TIMING
# Setup is worst at the slow corner and hold at the fast one.
estimate_parasitics -placement
report_worst_slack -max > $reports/3_6_place_slack.rpt
report_tns -max >> $reports/3_6_place_slack.rpt
report_worst_slack -min >> $reports/3_6_place_slack.rpt
report_tns -min >> $reports/3_6_place_slack.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew capacitance input_pin fanout} -digits 1 > $reports/3_6_place_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 \
  -digits 1 > $reports/3_6_place_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_6_place_electrical.rpt
report_design_area
exec cat $reports/3_6_place_slack.rpt >@ stdout

# CONGESTION
# A global route that is not kept, with the flow's layer adjustments and few iterations.
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -congestion_iterations 5 -congestion_report_file $reports/3_6_place_congestion.rpt -verbose

# PICTURE
set ::picture_file $reports/3_place.png
gui::show "source $::env(POMPEII_FLOW)/picture.tcl" false
