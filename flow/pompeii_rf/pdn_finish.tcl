set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m8_layer [[ord::get_db_tech] findLayer M8]
set m9_layer [[ord::get_db_tech] findLayer M9]

# M8 OVER THE PARTITIONS
# pdngen cuts the core grid's M8 straps at each partition because the partition has a grid
# of its own. The straps lie in the gaps between the partition's M6 straps, so each one is
# carried across the partition here and joined to every M9 strap of its net with the via
# that pdngen used for the same crossing outside the partitions.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partitions [$inst getBBox]
  }
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set swire [lindex [$net getSWires] 0]
  set m8_rows {}
  set m9_straps {}
  set crossing_via ""
  foreach box [concat {*}[lmap wire [$net getSWires] {$wire getWires}]] {
    if {[$box isVia]} {
      set via [$box getBlockVia]
      if {$via ne "NULL" && [$via getBottomLayer] eq $m8_layer && [$via getTopLayer] eq $m9_layer} {
        set crossing_via $via
      }
    } elseif {[$box getTechLayer] eq $m8_layer} {
      lappend m8_rows [list [$box yMin] [$box yMax]]
    } elseif {[$box getTechLayer] eq $m9_layer} {
      lappend m9_straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {$crossing_via eq ""} {
    utl::error FLW 35 "no M8 to M9 via of $net_name to copy over the partitions"
  }
  set added 0
  foreach partition $partitions {
    foreach row [lsort -unique $m8_rows] {
      lassign $row y0 y1
      if {$y0 < [$partition yMin] || $y1 > [$partition yMax]} {
        continue
      }
      set x0 [$partition xMin]
      set x1 [$partition xMax]
      odb::dbSBox_create $swire $m8_layer $x0 $y0 $x1 $y1 STRIPE
      foreach m9 $m9_straps {
        lassign $m9 mx0 my0 mx1 my1
        if {$mx0 >= $x0 && $mx1 <= $x1 && $my0 <= $y0 && $my1 >= $y1} {
          odb::dbSBox_create $swire $crossing_via [expr {($mx0 + $mx1) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
        }
      }
      incr added
    }
  }
  if {$added == 0} {
    utl::error FLW 36 "no $net_name M8 strap was carried across a partition"
  }
  utl::info FLW 37 "$added $net_name M8 straps carried across the partitions"
}

# CHECKS
# Supply shapes by net and layer, and the cuts landing on M6
foreach net_name {VDD VSS} {
  set m8($net_name) {}
  set m6_cuts($net_name) {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {[[$via getBottomLayer] getName] eq "M6"} {
          lappend m6_cuts($net_name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      } elseif {[[$box getTechLayer] getName] eq "M8"} {
        lappend m8($net_name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# PARTITION STRAPS
# Every M6 strap of every partition needs a via stack, and no M8 strap may cover an M6
# strap of the other net.
set straps 0
set fewest 1000000
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lassign [$inst getLocation] origin_x origin_y
  foreach mterm [[$inst getMaster] getMTerms] {
    set net_name [$mterm getName]
    if {$net_name ni {VDD VSS}} {
      continue
    }
    set other [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[[$geometry getTechLayer] getName] ne "M6"} {
          continue
        }
        set strap [list [expr {[$geometry xMin] + $origin_x}] [expr {[$geometry yMin] + $origin_y}] \
                        [expr {[$geometry xMax] + $origin_x}] [expr {[$geometry yMax] + $origin_y}]]
        set stacks 0
        foreach cut $m6_cuts($net_name) {
          if {[overlaps $cut $strap]} {
            incr stacks
          }
        }
        foreach shape $m8($other) {
          if {[overlaps $shape $strap]} {
            utl::error FLW 30 "[$inst getName] $net_name M6 strap at y [expr {[lindex $strap 1] / double($dbu)}] lies under $other on M8"
          }
        }
        if {$stacks == 0} {
          utl::error FLW 31 "[$inst getName] $net_name M6 strap at y [expr {[lindex $strap 1] / double($dbu)}] has no via stack"
        }
        set fewest [expr {min($fewest, $stacks)}]
        incr straps
      }
    }
  }
}
if {$straps == 0} {
  utl::error FLW 32 "no partition M6 straps found"
}
utl::info FLW 33 "$straps partition M6 straps, each with at least $fewest via stacks"

# NOTCH
lassign $::env(NOTCH_AREA) notch_x0 notch_y0 notch_x1 notch_y1
set notch [list [expr {round($notch_x0 * $dbu)}] [expr {round($notch_y0 * $dbu)}] \
                [expr {round($notch_x1 * $dbu)}] [expr {round($notch_y1 * $dbu)}]]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $notch]} {
        utl::error FLW 34 "$net_name shape at ([$box xMin], [$box yMin]) lies in the notch"
      }
    }
  }
}
