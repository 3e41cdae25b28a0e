source $::env(RF_FLOW_COMMON)/scan_stitch.tcl

# FEEDTHROUGH BUFFERS
# A lane joins an input port straight to an output port, which neither the port buffering nor the
# timing repair touches: R13's lanes were bare 120 um wires (281 ps of slew at the north partition's
# result input in T13). With one buffer a lane (R14b) the repair drove the far pin from a buffer near
# the other end (101 ps of wire, 307 ps of slew into 40 fF). R14 gave each lane a buffer at its input
# pin and a stronger one at its output pin, and crossed in up to 184 ps at sign-off against 70 ps,
# most of it the 117 um wire between them. A third buffer at the lane's middle halves that wire's
# distributed delay, which grows with the square of its length. They are placed here, after the
# synthesis buffers are gone, and kept from the repair.
# The middle buffers are staggered over four bands, 2.16 um (eight rows) apart, by lane number, so
# that they do not crowd one strip of rows. The output buffers stay at their pins. (A first try of
# R15 staggered them too; it was stopped on the reading that its farthest band lost 10 ps, but the
# second try read the same at placement, -72.6 against -71.7 ps. The worst lanes are those whose
# pins lie over the macros, where the buffer stands about 10 um from its pin.)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set inset 1.5
set band_step 2.16
set lanes 0
set lane_buffers {}
foreach in_bterm [$block getBTerms] {
  if {![regexp {^feed_(north|south)_in\[(\d+)\]$} [$in_bterm getName] -> direction lane]} {
    continue
  }
  set out_bterm [$block findBTerm "feed_${direction}_out\[$lane\]"]
  set sign [expr {$direction eq "north" ? 1 : -1}]
  set band [expr {$lane % 4}]
  lassign [$in_bterm getFirstPinLocation] found x y
  set in_x [expr {$x / double($dbu)}]
  set in_y [expr {$y / double($dbu) + $sign * $inset}]
  lassign [$out_bterm getFirstPinLocation] found x y
  set out_x [expr {$x / double($dbu)}]
  set out_y [expr {$y / double($dbu) - $sign * $inset}]
  set mid_x [expr {($in_x + $out_x) / 2.0}]
  set mid_y [expr {($in_y + $y / double($dbu)) / 2.0 + ($band - 1.5) * $band_step}]
  insert_buffer -net [[$in_bterm getNet] getName] -buffer_cell BUFx12f_ASAP7_75t_L \
    -location [list $in_x $in_y] -buffer_name feed_${direction}_in_buffer_$lane
  insert_buffer -net [[$out_bterm getNet] getName] -buffer_cell BUFx16f_ASAP7_75t_L \
    -location [list $out_x $out_y] -buffer_name feed_${direction}_out_buffer_$lane
  # The crossing is the net that the input buffer drives, the only load of the input port's net
  # (insert_buffer appends a number to the name that it is given)
  set in_iterms [[$in_bterm getNet] getITerms]
  if {[llength $in_iterms] != 1} {
    utl::error FLW 913 "[$in_bterm getName] drives [llength $in_iterms] pins after its buffer, not one"
  }
  set crossing [[[lindex $in_iterms 0] getInst] findITerm Y]
  set crossing [$crossing getNet]
  insert_buffer -net [$crossing getName] -buffer_cell BUFx12f_ASAP7_75t_L \
    -location [list $mid_x $mid_y] -buffer_name feed_${direction}_mid_buffer_$lane
  set mid_iterms [$crossing getITerms]
  if {[llength $mid_iterms] != 2} {
    utl::error FLW 914 "The crossing of lane $direction $lane joins [llength $mid_iterms] pins after its middle buffer, not two"
  }
  foreach iterm $mid_iterms {
    lappend lane_buffers [$iterm getInst]
  }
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
set lane_buffers [lsort -unique $lane_buffers]
if {[llength $lane_buffers] != 3 * $lanes} {
  utl::error FLW 915 "[llength $lane_buffers] feedthrough buffers for $lanes lanes, not three a lane"
}
utl::info FLW 912 "$lanes feedthrough lanes buffered at both pins and in the middle"

# Chain 0 runs on the core clock and ends on the stall request, chain 1 on the ring clock and ends
# on the ring's ready flag
stitch_scan_chains {{clk scan_in[0] scan_out[0] {stall_req_q$_* stall_req$_*}} {cfg_clk scan_in[1] scan_out[1] {u_ring.ring_ready_q$_*}}} \
  BUFx2_ASAP7_75t_L $::env(REPORTS_DIR)/3_scan_chains.rpt

# A buffer drives at most 24 scan enables, about a 15 um square of flops, and a branch 12 buffers
build_scan_enable_tree 24 12 BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L
source $::env(RF_FLOW_COMMON)/global_connect.tcl
