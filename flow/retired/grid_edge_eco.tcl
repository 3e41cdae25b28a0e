# ECO ON T20'S ROUTED DATABASE: PARTITION STACK COPIES OFF THE PARTITIONS' M6 STRAPS
# T20's grid (flow of 5df6a86) spread every partition stack to the four quarters of its M9 strap,
# also where the strap lies only partly over a partition's M6 strap, at the partitions' east and
# west edges. The copies off the M6 strap reach nothing below; 44 VDD stacks at x 3.5 to 6.4 um
# also reach no M8-to-M9 via, and the final report's connectivity check rejects their pads. The
# grid script now spreads a stack only where its whole M9 strap lies over the M6 strap. This script
# removes every M6-to-M7 and M7-to-M8 via of a partition stack (named *_288_*, the M6 strap's
# width) whose centre lies off the partitions' M6 straps of its net from RF_ECO_DB and writes
# RF_ECO_OUT. It removes metal only, so no signal wire moves, and the removed vias carried no
# current. It ran on T20's 5_route.odb before T20's finish (RF_ECO_DB and RF_ECO_OUT set,
# openroad -exit -no_init) and is not part of the flow.
read_db $::env(RF_ECO_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set removed 0
foreach net_name {VDD VSS} {
  # The partitions' M6 straps of this net, in the top's coordinates (every copy is placed R0)
  set m6_straps {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] ox oy
    set mterm [[$inst getMaster] findMTerm $net_name]
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[$geometry getTechLayer] ne $m6} continue
        lappend m6_straps [list [expr {[$geometry xMin] + $ox}] [expr {[$geometry yMin] + $oy}] \
                                [expr {[$geometry xMax] + $ox}] [expr {[$geometry yMax] + $oy}]]
      }
    }
  }
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via eq "NULL" || [$via getBottomLayer] ni [list $m6 $m7]} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set on_strap 0
      foreach strap $m6_straps {
        lassign $strap sx0 sy0 sx1 sy1
        if {$x >= $sx0 && $x <= $sx1 && $y >= $sy0 && $y <= $sy1} {
          set on_strap 1
          break
        }
      }
      # A partition stack's via off every partition M6 strap of its net reaches nothing below
      if {!$on_strap && [string match *_288_* [$via getName]]} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
}
utl::info FLW 146 "$removed partition stack vias off the M6 straps removed"
if {$removed == 0} {
  utl::error FLW 147 "no partition stack via off the M6 straps found"
}
odb::write_db [ord::get_db] $::env(RF_ECO_OUT)
