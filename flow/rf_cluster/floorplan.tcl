set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

proc find_macro {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 910 "Expected one macro matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

# MAIN-FILE MACROS
# Both copies sit in the north corners with their pin edge facing the slice logic. The LEF puts every
# signal pin on the left edge, so copy A is mirrored about the y axis.
set copy_a [find_macro $block *u_copy_a]
set copy_b [find_macro $block *u_copy_b]
set macro_width [expr {[[$copy_a getMaster] getWidth] / double($dbu)}]
set macro_height [expr {[[$copy_a getMaster] getHeight] / double($dbu)}]

# Macro pins fall on M4 tracks when the origin is on the 48 nm M4 pitch
set m4_pitch 0.048
set macro_y [expr {floor(($core_top - $macro_height) / $m4_pitch) * $m4_pitch}]
set copy_b_x [expr {floor(($core_right - $macro_width) / $m4_pitch) * $m4_pitch}]

place_macro -macro_name [$copy_a getName] -location [list $core_left $macro_y] -orientation MY
place_macro -macro_name [$copy_b getName] -location [list $copy_b_x $macro_y] -orientation R0
$copy_a setPlacementStatus FIRM
$copy_b setPlacementStatus FIRM

# HOLD-BUFFER ROOM
# The macro inputs need 50 ps of hold, about five buffers each at the fast corner. A soft blockage beside
# each pin edge keeps the global placer out, so that hold repair can put them next to the pins later.
set keepout $::env(MACRO_ROWS_HALO_X)
set band 4.0
set band_bottom [expr {$macro_y - $::env(MACRO_ROWS_HALO_Y)}]
set pin_edge_a [expr {$core_left + $macro_width + $keepout}]
set pin_edge_b [expr {$copy_b_x - $keepout}]
create_blockage -region [list $pin_edge_a $band_bottom [expr {$pin_edge_a + $band}] $core_top] -soft
create_blockage -region [list [expr {$pin_edge_b - $band}] $band_bottom $pin_edge_b $core_top] -soft

# SCAN FLOPS
# The swap comes before placement, so that placement and repair see the scan flops' size and timing
source $::env(RF_FLOW_COMMON)/scan_swap.tcl

