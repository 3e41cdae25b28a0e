# ROOT GATES
# Before the resizer buffers the gated clock nets, each root gate moves to its partition's clock pin
source $::env(POMPEII_FLOW)/partition_clocks.tcl
source $::env(POMPEII_FLOW)/root_gates.tcl
place_root_gates 1.0

source $::env(RF_FLOW_COMMON)/scan_stitch.tcl

# Chain 0 runs on the core clock and ends on the arbiter's deadline flag, chain 1 on the ring clock
# and ends on the ring's update flag. The partitions hold chains 2 to 13.
stitch_scan_chains {{clk scan_in[0] scan_out[0] {u_arbiter.deadline$_*}} {cfg_clk scan_in[1] scan_out[1] {u_ring.auto_update_q$_*}}} \
  BUFx2_ASAP7_75t_L $::env(REPORTS_DIR)/3_scan_chains.rpt

# A buffer drives at most 24 scan enables, about a 15 um square of flops, and a branch 12 buffers.
# The partitions' scan_en pins stay out of that tree, each with a buffer of its own at its pin.
source $::env(POMPEII_FLOW)/scan_enable_partitions.tcl
set partition_scan_pins [partition_scan_enables_detach]
build_scan_enable_tree 24 12 BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L
partition_scan_enables_attach $partition_scan_pins BUFx4_ASAP7_75t_L
source $::env(RF_FLOW_COMMON)/global_connect.tcl

source $::env(POMPEII_FLOW)/port_buffers.tcl

source $::env(POMPEII_FLOW)/stall_cone.tcl
place_stall_cone stall 2.0
