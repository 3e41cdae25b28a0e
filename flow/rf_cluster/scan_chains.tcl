source $::env(RF_FLOW_COMMON)/scan_stitch.tcl

# Chain 0 runs on the core clock and ends on the stall request, chain 1 on the ring clock and ends
# on the ring's ready flag
stitch_scan_chains {{clk scan_in[0] scan_out[0] {stall_req_q$_* stall_req$_*}} {cfg_clk scan_in[1] scan_out[1] {u_ring.ring_ready_q$_*}}} \
  BUFx2_ASAP7_75t_L $::env(REPORTS_DIR)/3_scan_chains.rpt

# A buffer drives at most 24 scan enables, about a 15 um square of flops, and a branch 12 buffers
build_scan_enable_tree 24 12 BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L
source $::env(RF_FLOW_COMMON)/global_connect.tcl
