read_db $::env(RESULTS_DIR)/6_final.odb

set ::picture_file $::env(RF_PICTURE_FILE)
gui::show "source $::env(RF_FLOW_COMMON)/picture_view.tcl" false
