source $::env(RF_FLOW_COMMON)/scan_stitch.tcl

# FEEDTHROUGH BUFFERS
# A lane joins an input port straight to an output port, which neither the port buffering nor the
# timing repair touches: R13's lanes were bare 120 um wires (281 ps of slew at the north partition's
# result input in T13). With one buffer a lane (R14b) the repair drove the far pin from a buffer near
# the other end (101 ps of wire, 307 ps of slew into 40 fF). Each lane therefore gets a buffer at its
# input pin, which drives the crossing, and a stronger one at its output pin, which drives the top's
# load. They are placed here, after the synthesis buffers are gone, and kept from the repair.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set inset 1.5
set lanes 0
set lane_buffers {}
foreach in_bterm [$block getBTerms] {
  if {![regexp {^feed_(north|south)_in\[(\d+)\]$} [$in_bterm getName] -> direction lane]} {
    continue
  }
  set out_bterm [$block findBTerm "feed_${direction}_out\[$lane\]"]
  set step [expr {$direction eq "north" ? $inset : -$inset}]
  lassign [$in_bterm getFirstPinLocation] found x y
  set in_at [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) + $step}]]
  lassign [$out_bterm getFirstPinLocation] found x y
  set out_at [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) - $step}]]
  insert_buffer -net [[$in_bterm getNet] getName] -buffer_cell BUFx12f_ASAP7_75t_L \
    -location $in_at -buffer_name feed_${direction}_in_buffer_$lane
  insert_buffer -net [[$out_bterm getNet] getName] -buffer_cell BUFx16f_ASAP7_75t_L \
    -location $out_at -buffer_name feed_${direction}_out_buffer_$lane
  foreach bterm [list $in_bterm $out_bterm] {
    foreach iterm [[$bterm getNet] getITerms] {
      lappend lane_buffers [$iterm getInst]
    }
  }
  incr lanes
}

# global_connect passes over held cells, so the buffers get their supplies before the hold
source $::env(RF_FLOW_COMMON)/global_connect.tcl
foreach inst $lane_buffers {
  $inst setDoNotTouch 1
}
utl::info FLW 912 "$lanes feedthrough lanes buffered at both pins"

# Chain 0 runs on the core clock and ends on the stall request, chain 1 on the ring clock and ends
# on the ring's ready flag
stitch_scan_chains {{clk scan_in[0] scan_out[0] {stall_req_q$_* stall_req$_*}} {cfg_clk scan_in[1] scan_out[1] {u_ring.ring_ready_q$_*}}} \
  BUFx2_ASAP7_75t_L $::env(REPORTS_DIR)/3_scan_chains.rpt

# A buffer drives at most 24 scan enables, about a 15 um square of flops, and a branch 12 buffers
build_scan_enable_tree 24 12 BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L
source $::env(RF_FLOW_COMMON)/global_connect.tcl
