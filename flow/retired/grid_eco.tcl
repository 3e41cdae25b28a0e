# GRID EDIT ON THE ROUTED DATABASE: THE NORTH M6 PAIR BECOMES ONE VSS STRAP UNDER THE TOP'S VSS M8
# Sourced by flow/common/eco.tcl (RF_ECO_GRID_TCL) on the database that it writes, in every mode.
#
# flow/rf_cluster/grt_pre.tcl adds an M6 pair along the north edge, VSS at y 118.056 to 118.344 and
# VDD at 118.440 to 118.728 (partition frame), like every pair of the core grid. Both become supply
# pins of the partition's abstract, and the top joins each partition M6 strap by a via stack from
# its M9 through M7 and M8. The top's M8 straps lie in the gaps between the partition's M6 straps:
# above the last regular pair (VSS 114.849, VDD 115.233) its VDD M8 covers 115.785 to 117.385 and
# its VSS M8 118.385 to 119.985 (flow/pompeii_rf/pdn.tcl). So the VDD strap at 118.440 lies under
# VSS M8 (the top's grid check, FLW 30 in pdn_finish.tcl, stops there), and a stack on the VSS
# strap at 118.056 would put an M8 pad 0.041 um from the VSS M8 strap. Only a strap under the M8
# strap of its own net can take a stack there.
#
# The routed database is kept: the VSS strap moves up into the VDD strap's place (118.440 to
# 118.728, under the top's VSS M8), with its M5-to-M6 vias moved by the same 0.384 um onto the VSS
# M5 straps, which run up to 118.848; the VDD strap and its vias are removed. No signal wire is
# touched: the moved strap lies exactly where the VDD strap stood, and each moved via inside it, on a
# VSS M5 strap. A VDD strap under the top's VDD M8 (near 116.5) would cross the signal routing and
# needs the route again. The check below holds every moved via to a VSS M5 strap.

proc rf_grid_edit {block} {
  set dbu [$block getDbUnitsPerMicron]
  set lo [expr {round(117.9 * $dbu)}]
  set hi [expr {round(118.9 * $dbu)}]
  # The pair: one long M6 strap of each net between 117.9 and 118.9
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set straps {}
    set vias {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box yMin] < $lo || [$box yMax] > $hi} continue
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          if {[[$via getBottomLayer] getName] eq "M5" && [[$via getTopLayer] getName] eq "M6"} {
            lappend vias [list $swire $box $via]
          }
        } elseif {[[$box getTechLayer] getName] eq "M6" && [$box xMax] - [$box xMin] > 100 * $dbu} {
          lappend straps [list $swire $box]
        }
      }
    }
    if {[llength $straps] != 1} {
      error "grid edit: [llength $straps] $net_name M6 straps between 117.9 and 118.9, not one"
    }
    set strap($net_name) [lindex $straps 0]
    set strap_vias($net_name) {}
    lassign [lindex $straps 0] swire box
    foreach entry $vias {
      set via_box [lindex $entry 1]
      if {[$via_box yMin] >= [$box yMin] && [$via_box yMax] <= [$box yMax]} {
        lappend strap_vias($net_name) $entry
      }
    }
    if {[llength $strap_vias($net_name)] == 0} {
      error "grid edit: the $net_name M6 strap has no M5 via"
    }
  }
  set vss_box [lindex $strap(VSS) 1]
  set vdd_box [lindex $strap(VDD) 1]
  set y_vss [$vss_box yMin]
  set y_vdd [$vdd_box yMin]
  if {$y_vss != round(118.056 * $dbu) || $y_vdd != round(118.440 * $dbu)} {
    error "grid edit: the pair is at VSS [expr {$y_vss / double($dbu)}], VDD [expr {$y_vdd / double($dbu)}], not at 118.056 and 118.440"
  }
  if {[$vss_box yMax] - $y_vss != [$vdd_box yMax] - $y_vdd
      || [$vss_box xMin] != [$vdd_box xMin] || [$vss_box xMax] != [$vdd_box xMax]} {
    error "grid edit: the two straps differ in size"
  }
  set shift [expr {$y_vdd - $y_vss}]

  # The M5 straps each net's moved vias must land on
  foreach net_name {VDD VSS} {
    set m5($net_name) {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
          lappend m5($net_name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }

  # Record the VSS strap and its vias at their new place
  set new_shapes {}
  lassign $strap(VSS) swire box
  lappend new_shapes [list strap [$box getTechLayer] [$box xMin] [expr {[$box yMin] + $shift}] \
    [$box xMax] [expr {[$box yMax] + $shift}] [$box getWireShapeType]]
  foreach entry $strap_vias(VSS) {
    lassign $entry via_swire via_box via
    lassign [$via_box getViaXY] x y
    set y [expr {$y + $shift}]
    set x0 [$via_box xMin]
    set x1 [$via_box xMax]
    set y0 [expr {[$via_box yMin] + $shift}]
    set y1 [expr {[$via_box yMax] + $shift}]
    set landed 0
    foreach shape $m5(VSS) {
      lassign $shape sx0 sy0 sx1 sy1
      if {$sx0 <= $x0 && $x1 <= $sx1 && $sy0 <= $y0 && $y1 <= $sy1} {
        set landed 1
        break
      }
    }
    if {!$landed} {
      error "grid edit: the VSS via at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) would not land on a VSS M5 strap"
    }
    lappend new_shapes [list via $via $x $y [$via_box getWireShapeType]]
  }
  # Remove both straps and their vias
  set removed 0
  foreach net_name {VDD VSS} {
    odb::dbSBox_destroy [lindex $strap($net_name) 1]
    incr removed
    foreach entry $strap_vias($net_name) {
      odb::dbSBox_destroy [lindex $entry 1]
      incr removed
    }
  }
  # One new special wire holds the moved VSS shapes
  set target [odb::dbSWire_create [$block findNet VSS] ROUTED]
  foreach shape $new_shapes {
    if {[lindex $shape 0] eq "strap"} {
      lassign $shape - layer x0 y0 x1 y1 type
      odb::dbSBox_create $target $layer $x0 $y0 $x1 $y1 $type
    } else {
      lassign $shape - via x y type
      odb::dbSBox_create $target $via $x $y $type
    }
  }
  # The supply ports carry the straps as pin shapes: the VDD port loses the removed strap, and the
  # VSS port's shape moves with its strap
  set pins_moved 0
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        set boxes {}
        set changed 0
        foreach box [$bpin getBoxes] {
          set shape [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          if {[[$box getTechLayer] getName] eq "M6" && [$box yMin] == [expr {$net_name eq "VDD" ? $y_vdd : $y_vss}]} {
            set changed 1
            if {$net_name eq "VSS"} {
              lset shape 2 [expr {[$box yMin] + $shift}]
              lset shape 4 [expr {[$box yMax] + $shift}]
              lappend boxes $shape
            }
            continue
          }
          lappend boxes $shape
        }
        if {!$changed} continue
        set status [$bpin getPlacementStatus]
        odb::dbBPin_destroy $bpin
        set bpin [odb::dbBPin_create $bterm]
        foreach shape $boxes {
          odb::dbBox_create $bpin {*}$shape
        }
        $bpin setPlacementStatus $status
        incr pins_moved
      }
    }
  }
  if {$pins_moved != 2} {
    error "grid edit: $pins_moved supply pins changed, not the VDD and the VSS pin"
  }
  puts "grid edit: north VSS M6 strap moved to [expr {$y_vdd / double($dbu)}] with [llength $strap_vias(VSS)] vias, north VDD M6 strap and its [llength $strap_vias(VDD)] vias removed ($removed shapes removed, [llength $new_shapes] added)"
}
