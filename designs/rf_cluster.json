{
 "top": "rf_cluster",
 "files": [
  "rtl/rf_clock_gate.sv",
  "rtl/rf_sync.sv",
  "rtl/rf_ring_capture.sv",
  "rtl/rf_ring_copy.sv",
  "rtl/rf_reset_sync.sv",
  "rtl/rf_main_slice.sv",
  "rtl/cluster_bcast_pick.sv",
  "rtl/cluster_select.sv",
  "rtl/cluster_bypass.sv",
  "rtl/cluster_late_capture.sv",
  "rtl/cluster_reg_cache.sv",
  "rtl/cluster_use_predictor.sv",
  "rtl/cluster_operand_pipe.sv",
  "rtl/cluster_write_buffer.sv",
  "rtl/cluster_slice_read.sv",
  "rtl/cluster_ring.sv",
  "rtl/cluster_counters.sv",
  "rtl/rf_cluster.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.25,
   "target_ns": 1.25
  },
  {
   "port": "cfg_clk",
   "period_ns": 10,
   "target_ns": 10
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "more_resets": [
  {
   "port": "cfg_rst_n",
   "active": "low",
   "sync": true
  }
 ],
 "bench": {
  "top": "pompeii_rf_tb",
  "files": [
   "rtl/rf_clock_gate.sv",
   "rtl/rf_sync.sv",
   "rtl/rf_ring_capture.sv",
   "rtl/rf_ring_copy.sv",
   "rtl/rf_reset_sync.sv",
   "rtl/rf_main_slice.sv",
   "rtl/top_broadcast.sv",
   "rtl/top_lane_queue.sv",
   "rtl/top_arbiter.sv",
   "rtl/top_return_xbar.sv",
   "rtl/top_enable.sv",
   "rtl/top_ring.sv",
   "rtl/pompeii_rf.sv",
   "tb/rf_ref_pkg.sv",
   "tb/pompeii_rf_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "instance": "dut.u_cluster0",
  "plusargs": [
   "+test=workload",
   "+test=idle",
   "+test=two_clusters",
   "+test=random",
   "+test=excess_misses",
   "+test=hot_slice",
   "+test=reuse",
   "+test=wb_burst",
   "+test=core_reset",
   "+test=ring_reset",
   "+test=enable",
   "+test=readback"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "tb/rf_ref_pkg.sv",
 "macros": [
  "fakeregfile_64x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/rf_cluster/config.mk",
  "sdc": [
   "constraints/rf_cluster_func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": [
   "Evaluation of a Register Cache System in a Multithreaded Processor, IPSJ SIG Technical Report 2013-ARC-206"
  ]
 }
}
