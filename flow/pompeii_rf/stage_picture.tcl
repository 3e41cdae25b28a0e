read_db $::env(RESULTS_DIR)/$::env(RF_PICTURE_STAGE).odb

set ::picture_file $::env(RF_PICTURE_FILE)
gui::show "source $::env(POMPEII_FLOW)/picture.tcl" false
