source $::env(RF_FLOW_COMMON)/stage_report.tcl

# The stock report annotates the extraction once, and the fast corner then reads it wrongly
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
report_stage 6_final
