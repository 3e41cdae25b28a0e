source $::env(RF_FLOW_COMMON)/stage_report.tcl

estimate_parasitics -global_routing
report_stage 5_grt
