source $::env(RF_FLOW_COMMON)/stage_report.tcl

# TIMING ON THE BUILT TREE
# Port budgets count from the registers' mean clock arrival, which exists only now
set ::clock_tree_built 1
read_sdc $::env(RF_FUNC_SDC)
source $::env(LAYER_PARASITICS_FILE)
source $::env(POMPEII_FLOW)/partition_clocks.tcl
source $::env(POMPEII_FLOW)/root_gates.tcl
trunk_partition_clocks $::env(RF_CLUSTER_LATENCY) BUFx12_ASAP7_75t_L 60 BUFx4_ASAP7_75t_L 3.0
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
source $::env(RF_FLOW_COMMON)/global_connect.tcl

estimate_parasitics -placement
report_stage 4_cts
