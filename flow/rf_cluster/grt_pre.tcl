# BEFORE GLOBAL ROUTING
# The common layer adjustments, then the supply grid rebuilt with three more strap pairs.
source $::env(RF_FLOW_COMMON)/route_layers.tcl

# STRAPS BESIDE THE MAIN-FILE MACROS AND ALONG THE NORTH EDGE
# R15's sign-off IR run read 1.03% on VDD and 1.14% on VSS (against 0.6%) at the lane output
# buffers at (107.9, 116.9), and 0.55 to 0.7% along the whole north band above the last M6 strap
# (y 115.5). Two causes, both of the grid in flow/rf_cluster/pdn.tcl:
#  - beside each macro the rows end 2 um from it (MACRO_ROWS_HALO_X), and the core's M5 strap
#    nearest the macro falls inside the macro grid's halo and is cut, so the last 4.4 um of each
#    row (x 104.2 to 108.6 beside copy B, 11.4 to 17.7 beside copy A) is fed from one side only;
#  - the core's M6 straps at 5.4 um leave 3.6 um of rows above the last one at y 115.2.
# One M5 pair runs next to the row ends on each side, and one M6 pair along the north edge (it
# becomes a supply pin like the others). On R15's tree database the flow's own grid analysis
# (analyze_power_grid at SS, placement parasitics, the same power both times) read 0.51% on VDD
# with the floorplan's grid and 0.23% with these straps; with the grid rebuilt without them and with
# them, 0.50% and 0.23% on VDD and 0.55% and 0.22% on VSS.
# They are added here, after placement, so that a run can restart from a placed and clock-tree
# database whose floorplan had the grid without them; cells sit on M1 and M2 only, so the placement
# holds. pdngen -ripup removes the grid of the floorplan, and pdngen builds it again from pdn.tcl
# with the pairs below.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# The pairs are placed for the floorplan of flow/rf_cluster/floorplan.tcl: stop if the macros or
# the core are elsewhere
set expected {
  u_main_slice.u_copy_a {1.08 91.056 9.44 119.056}
  u_main_slice.u_copy_b {110.688 91.056 119.048 119.056}
}
foreach {name box} $expected {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "grid straps: macro $name not found"
  }
  set bb [$inst getBBox]
  set got [list [expr {[$bb xMin] / double($dbu)}] [expr {[$bb yMin] / double($dbu)}] \
    [expr {[$bb xMax] / double($dbu)}] [expr {[$bb yMax] / double($dbu)}]]
  foreach g $got e $box {
    if {abs($g - $e) > 0.001} {
      error "grid straps: $name at $got, not at $box as the straps assume"
    }
  }
}
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
if {abs($core_x0 - 1.08) > 0.001 || abs($core_y0 - 1.08) > 0.001
    || abs([$core yMax] / double($dbu) - 119.07) > 0.001} {
  error "grid straps: core area is not the floorplan's 1.08 to 119.07"
}

pdngen -reset
source $::env(RF_PDN_TCL)
# Offsets count from the core's lower left corner. Each pair is VSS then VDD, as in the core grid.
# Beside copy B: rows end at 108.648, the pair lies at 107.24 to 107.55
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 100 \
  -offset [expr {107.30 - $core_x0}] -number_of_straps 1
# Beside copy A: rows start at 11.448, the pair lies at 12.12 to 12.43
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 100 \
  -offset [expr {12.00 - $core_x0}] -number_of_straps 1
# Along the north edge, one strap of each net, each under the top's M8 strap of its own net: the
# top's M8 straps lie in the gaps of the partition's M6 period (flow/pompeii_rf/pdn.tcl), and above
# the last regular pair (VSS 114.849, VDD 115.233) its VDD M8 covers 115.785 to 117.385 and its VSS
# M8 118.385 to 119.985. The top joins a partition M6 strap only by a via stack from an M8 strap of
# the same net, and stops on a strap under the other net's M8 (FLW 30). R16 put a VSS and VDD pair
# at 118.056 and 118.440, which left its VDD strap under the VSS M8; R17 kept R16's route and in its
# ECO moved the VSS strap to 118.440 and removed the VDD strap, and its drop on VDD in the north
# band rose from 0.45% to 0.59% against 0.6%. VDD lies at 116.441 to 116.729 and VSS at 118.440 to
# 118.728, both inside the core's top at 119.07.
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 100 -nets VDD \
  -offset [expr {116.585 - $core_y0}] -number_of_straps 1
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 100 -nets VSS \
  -offset [expr {118.584 - $core_y0}] -number_of_straps 1
pdngen -ripup
pdngen

# Every pair must be there, on both nets, over the macros' height
proc strap_count {block net layer lo hi vertical} {
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer} continue
      set at [expr {($vertical ? [$wire xMin] : [$wire yMin]) / double($dbu)}]
      set length [expr {($vertical ? [$wire yMax] - [$wire yMin] : [$wire xMax] - [$wire xMin]) / double($dbu)}]
      if {$at >= $lo && $at <= $hi && $length > 100} {
        incr count
      }
    }
  }
  return $count
}
foreach {layer lo hi vertical nets} {
  M5 107.0 107.7 1 {VDD VSS}
  M5 11.9 12.6 1 {VDD VSS}
  M6 116.43 116.45 0 VDD
  M6 118.43 118.45 0 VSS
} {
  foreach net $nets {
    if {[strap_count $block $net $layer $lo $hi $vertical] != 1} {
      error "grid straps: no single $net strap on $layer from $lo to $hi"
    }
  }
}
# and no other strap above the last regular pair
foreach net {VDD VSS} {
  if {[strap_count $block $net M6 115.6 119.1 0] != 1} {
    error "grid straps: not one $net M6 strap above 115.6"
  }
}
puts "grid straps: M5 pairs beside both macros and the north VDD and VSS M6 straps are in the grid"
