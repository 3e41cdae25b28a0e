# PARTITION STACK PADS
# No M7 pad of a via from M6 or M7 in the supply nets may be wider than M7's maximum width. The grid
# script runs the check after it spreads the partition stacks; it also runs alone on a database
# (RF_STACK_CHECK_DB), where it must reject T19's floorplan, whose eight-cut stacks drew 2.88 um pads.
proc check_stack_pads {max_width_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set m6_layer [[ord::get_db_tech] findLayer M6]
  set m7_layer [[ord::get_db_tech] findLayer M7]
  set max_width [expr {round($max_width_um * $dbu)}]
  set checked 0
  foreach net_name {VDD VSS} {
    foreach box [concat {*}[lmap wire [[$block findNet $net_name] getSWires] {$wire getWires}]] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via eq "NULL"} continue
      if {[$via getBottomLayer] ne $m6_layer && [$via getBottomLayer] ne $m7_layer} continue
      foreach shape [$via getBoxes] {
        if {[$shape getTechLayer] ne $m7_layer} continue
        incr checked
        set width [expr {[$shape xMax] - [$shape xMin]}]
        if {$width > $max_width} {
          utl::error FLW 143 "$net_name [$via getName] at ([expr {[$box xMin] / double($dbu)}], [expr {[$box yMin] / double($dbu)}]) has an M7 pad [expr {$width / double($dbu)}] um wide, over $max_width_um um"
        }
      }
    }
  }
  if {$checked == 0} {
    utl::error FLW 144 "no M7 pad of a supply via found"
  }
  utl::info FLW 145 "$checked M7 pads of supply vias, none wider than $max_width_um um"
}

if {[info exists ::env(RF_STACK_CHECK_DB)]} {
  read_db $::env(RF_STACK_CHECK_DB)
  check_stack_pads 0.64
}
