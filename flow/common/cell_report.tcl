source $::env(SCRIPTS_DIR)/load.tcl
source $::env(RF_FLOW_COMMON)/cell_count.tcl

load_design $::env(RF_REPORT_DB) 1_synth.sdc
report_cell_mix $::env(REPORTS_DIR)/[file rootname $::env(RF_REPORT_DB)]_cells.rpt
