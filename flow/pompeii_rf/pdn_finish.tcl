set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m8_layer [[ord::get_db_tech] findLayer M8]
set m9_layer [[ord::get_db_tech] findLayer M9]

# M8 OVER THE PARTITIONS
# pdngen cuts the core grid's M8 straps at each partition because the partition has a grid
# of its own, and stops them 1 um short of its edge. The straps lie in the gaps between the
# partition's M6 straps, so each one is carried across the partition here, out to the ends of
# the core grid's pieces on both sides, and joined to every M9 strap of its net that it now
# covers with the via that pdngen used for the same crossing outside the partitions.
# Where a piece of the core grid ends inside an M9 strap, pdngen had joined the two with a via as
# narrow as the overlap (T15: 0.039 um wide arrays at x 126.333 in the first channel, which broke
# V8.AUX.1 at 23 markers at sign-off). Such a crossing is now fully covered, and its via is
# replaced by the full one.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partitions [$inst getBBox]
  }
}
set reach [expr {2 * $dbu}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set swire [lindex [$net getSWires] 0]
  set m8_boxes {}
  set m9_straps {}
  set m8_vias {}
  set crossing_via ""
  foreach box [concat {*}[lmap wire [$net getSWires] {$wire getWires}]] {
    if {[$box isVia]} {
      set via [$box getBlockVia]
      if {$via ne "NULL" && [$via getBottomLayer] eq $m8_layer && [$via getTopLayer] eq $m9_layer} {
        lappend m8_vias $box
        if {[$box xMax] - [$box xMin] >= 0.5 * $dbu} {
          set crossing_via $via
        }
      }
    } elseif {[$box getTechLayer] eq $m8_layer} {
      lappend m8_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } elseif {[$box getTechLayer] eq $m9_layer} {
      lappend m9_straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {$crossing_via eq ""} {
    utl::error FLW 35 "no M8 to M9 via of $net_name to copy over the partitions"
  }
  set m8_rows [lsort -unique [lmap box $m8_boxes {list [lindex $box 1] [lindex $box 3]}]]
  set added 0
  set replaced 0
  set joined {}
  foreach partition $partitions {
    foreach row $m8_rows {
      lassign $row y0 y1
      if {$y0 < [$partition yMin] || $y1 > [$partition yMax]} {
        continue
      }
      # The core grid's pieces of this row that end within 2 um of the partition's sides
      set x0 [$partition xMin]
      set x1 [$partition xMax]
      set reach0 $x0
      set reach1 $x1
      foreach box $m8_boxes {
        lassign $box bx0 by0 bx1 by1
        if {$by0 != $y0 || $by1 != $y1} continue
        if {$bx1 <= [$partition xMin] && $bx1 >= [$partition xMin] - $reach} {
          set x0 $bx1
          set reach0 $bx0
        }
        if {$bx0 >= [$partition xMax] && $bx0 <= [$partition xMax] + $reach} {
          set x1 $bx0
          set reach1 $bx1
        }
      }
      odb::dbSBox_create $swire $m8_layer $x0 $y0 $x1 $y1 STRIPE
      foreach m9 $m9_straps {
        lassign $m9 mx0 my0 mx1 my1
        if {$mx0 < $reach0 || $mx1 > $reach1 || $my0 > $y0 || $my1 < $y1} continue
        set key "$mx0 $y0"
        if {$key in $joined} continue
        lappend joined $key
        # A via that pdngen put on this crossing stays if it is full; a narrow one is replaced
        set full 0
        set keep {}
        foreach box $m8_vias {
          if {[$box xMax] <= $mx0 || [$box xMin] >= $mx1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} {
            lappend keep $box
            continue
          }
          if {[$box xMax] - [$box xMin] >= 0.5 * $dbu} {
            set full 1
            lappend keep $box
          } else {
            odb::dbSBox_destroy $box
            incr replaced
          }
        }
        set m8_vias $keep
        if {!$full} {
          odb::dbSBox_create $swire $crossing_via [expr {($mx0 + $mx1) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
        }
      }
      incr added
    }
  }
  if {$added == 0} {
    utl::error FLW 36 "no $net_name M8 strap was carried across a partition"
  }
  utl::info FLW 37 "$added $net_name M8 straps carried across the partitions, $replaced narrow M8 to M9 vias replaced"
  # No via of an M8 strap to M9 narrower than half a micron may remain (the partitions' via stacks,
  # two cuts wide, land on their M6 straps, between the M8 straps)
  foreach box [concat {*}[lmap wire [$net getSWires] {$wire getWires}]] {
    if {![$box isVia]} continue
    set via [$box getBlockVia]
    if {$via eq "NULL" || [$via getBottomLayer] ne $m8_layer || [$via getTopLayer] ne $m9_layer} continue
    set on_strap 0
    foreach row $m8_rows {
      if {[$box yMin] >= [lindex $row 0] && [$box yMax] <= [lindex $row 1]} {
        set on_strap 1
        break
      }
    }
    if {$on_strap && [$box xMax] - [$box xMin] < 0.5 * $dbu} {
      utl::error FLW 38 "$net_name M8 to M9 via at ([expr {[$box xMin] / double($dbu)}], [expr {[$box yMin] / double($dbu)}]) is [expr {([$box xMax] - [$box xMin]) / double($dbu)}] um wide"
    }
  }
}

# PARTITION VIA STACKS
# pdngen puts one stack, two cuts wide, at the middle of each crossing of an M9 strap with a
# partition's M6 strap. Its three vias are spread here into four stacks at the centres of the
# strap's quarters, which gives each crossing eight cuts while every M7 pad stays as narrow as one
# stack's. Where the M9 strap
# lies only partly over the M6 strap, at a partition's east and west edges, the stack stays as
# pdngen made it, since copies off the M6 strap would reach nothing below.
set m6_layer [[ord::get_db_tech] findLayer M6]
set m7_layer [[ord::get_db_tech] findLayer M7]
set m7_max_width [expr {round(0.64 * $dbu)}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set m9_straps {}
  foreach box [concat {*}[lmap wire [$net getSWires] {$wire getWires}]] {
    if {![$box isVia] && [$box getTechLayer] eq $m9_layer} {
      lappend m9_straps [list [$box xMin] [$box xMax]]
    }
  }
  set m6_straps {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] ox oy
    foreach mpin [[[$inst getMaster] findMTerm $net_name] getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[$geometry getTechLayer] ne $m6_layer} continue
        lappend m6_straps [list [expr {[$geometry xMin] + $ox}] [expr {[$geometry yMin] + $oy}] \
                                [expr {[$geometry xMax] + $ox}] [expr {[$geometry yMax] + $oy}]]
      }
    }
  }
  set spread 0
  set kept 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via eq "NULL" || [$via getBottomLayer] ni [list $m6_layer $m7_layer $m8_layer]} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set inside 0
      foreach partition $partitions {
        if {$x > [$partition xMin] && $x < [$partition xMax] && $y > [$partition yMin] && $y < [$partition yMax]} {
          set inside 1
        }
      }
      if {!$inside} continue
      set strap ""
      foreach m9 $m9_straps {
        if {$x > [lindex $m9 0] && $x < [lindex $m9 1]} {
          set strap $m9
        }
      }
      if {$strap eq ""} {
        utl::error FLW 140 "$net_name [$via getName] at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) lies under no M9 strap"
      }
      lassign $strap mx0 mx1
      set over_m6 0
      foreach m6 $m6_straps {
        lassign $m6 sx0 sy0 sx1 sy1
        if {$mx0 >= $sx0 && $mx1 <= $sx1 && $y >= $sy0 && $y <= $sy1} {
          set over_m6 1
          break
        }
      }
      if {!$over_m6} {
        incr kept
        continue
      }
      odb::dbSBox_destroy $box
      for {set quarter 0} {$quarter < 4} {incr quarter} {
        odb::dbSBox_create $swire $via [expr {$mx0 + (2 * $quarter + 1) * ($mx1 - $mx0) / 8}] $y STRIPE
      }
      incr spread
    }
  }
  if {$spread == 0} {
    utl::error FLW 141 "no $net_name via of a partition stack to spread"
  }
  utl::info FLW 142 "$spread $net_name partition vias on M6, M7 and M8 spread into four stacks each; $kept other vias over the partitions left as they were"
}
source $::env(POMPEII_FLOW)/stack_pads_check.tcl
check_stack_pads 0.64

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
