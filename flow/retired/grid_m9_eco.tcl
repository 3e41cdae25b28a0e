# ECO ON T20'S ROUTED DATABASE: M8-TO-M9 VIAS OF THE SPREAD PARTITION STACKS
# T20's grid (flow of 5df6a86) built each partition stack two cuts wide, M8-to-M9 via included, and
# spread only its M6-to-M7 and M7-to-M8 vias to the four quarters of the M9 strap, so the copies'
# M8 pads met no M8-to-M9 via and the partitions reached the top's mesh almost only at the
# partitions' edges (T20's first sign-off run: drop 15.6% on VDD and 21.8% on VSS). The grid script
# now spreads the M8-to-M9 via with the others. This script puts a copy of the stack's M8-to-M9 via
# at every M7-to-M8 via of a partition stack (named *_288_*) that no M8 pad of an M8-to-M9 via of its
# net covers,
# in RF_ECO_DB, and writes RF_ECO_OUT. M8 and M9 carry no signal (signals route up to M7), so no
# signal wire is touched. It ran on T20's 5_route.odb after grid_edge_eco.tcl and before T20's
# final finish (RF_ECO_DB and RF_ECO_OUT set, openroad -exit -no_init) and is not part of the flow.
read_db $::env(RF_ECO_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m7 [$tech findLayer M7]
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]
set added 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    set uppers {}
    set template ""
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via eq "NULL"} continue
      if {[$via getBottomLayer] eq $m8 && [$via getTopLayer] eq $m9} {
        # The via's M8 pad, which the M9 pad around it may far exceed
        lassign [$box getViaXY] vx vy
        foreach shape [$via getBoxes] {
          if {[$shape getTechLayer] eq $m8} {
            lappend uppers [list [expr {$vx + [$shape xMin]}] [expr {$vy + [$shape yMin]}] \
                                 [expr {$vx + [$shape xMax]}] [expr {$vy + [$shape yMax]}]]
          }
        }
        if {[string match *_288_* [$via getName]]} {
          set template $via
        }
      }
    }
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via eq "NULL" || [$via getBottomLayer] ne $m7 || ![string match *_288_* [$via getName]]} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set covered 0
      foreach upper $uppers {
        lassign $upper ux0 uy0 ux1 uy1
        if {$x >= $ux0 && $x <= $ux1 && $y >= $uy0 && $y <= $uy1} {
          set covered 1
          break
        }
      }
      if {$covered} continue
      if {$template eq ""} {
        utl::error FLW 148 "$net_name has no partition M8-to-M9 via to copy"
      }
      odb::dbSBox_create $swire $template $x $y STRIPE
      lappend uppers [list [expr {$x - 1}] [expr {$y - 1}] [expr {$x + 1}] [expr {$y + 1}]]
      incr added
    }
  }
}
utl::info FLW 149 "$added M8-to-M9 vias added at the spread partition stacks"
if {$added == 0} {
  utl::error FLW 150 "no spread partition stack without an M8-to-M9 via"
}
odb::write_db [ord::get_db] $::env(RF_ECO_OUT)
