# STALL CONE GUARD CHECK (writes no database)
# Runs place_stall_cone on the database before global placement, where the cone still has its
# buffers, from RF_STALL_CONE_SCRIPT (flow/pompeii_rf/stall_cone.tcl by default). The script stops
# with FLW-0154 when its buffer removal takes any buffer that is not the cone's; a copy whose
# removal is given instance objects in place of names (remove_buffers then takes every buffer of
# the design) must stop so.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_2_place_iop.odb 2_floorplan.sdc
source $::env(LAYER_PARASITICS_FILE)
set script [expr {[info exists ::env(RF_STALL_CONE_SCRIPT)] ? $::env(RF_STALL_CONE_SCRIPT) \
  : "$::env(POMPEII_FLOW)/stall_cone.tcl"}]
source $script
place_stall_cone stall 2.0
puts "stall cone check: $script removed only the cone's buffers"
