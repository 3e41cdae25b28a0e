# ECO ON T20'S ROUTED DATABASE: M8-TO-M9 VIAS THAT BREAK THE DECK AFTER THE TWO GRID ECOS
# T20's sign-off DRC found 45 markers (V8.S.1-2, V8.W.1, M8.L.1, M8.A.1) at partition stacks on the
# partitions' edges, where grid_edge_eco.tcl and grid_m9_eco.tcl had met stacks that pdngen had made
# itself. In VDD and VSS, this script
#   - removes, of two M8-to-M9 vias whose cuts overlap without being the same cut or stand closer
#     than V8_SPACING um, the one whose M9 shape reaches past the M9 straps of its net, or else the
#     one with fewer cuts (V8.S.1-2, V8.W.1: copies placed beside pdngen's arrays);
#   - removes an M8-to-M9 via whose M8 shape meets no M8 strap and no M7-to-M8 via of its net and
#     is smaller than M8's minimum area (M8.A.1: a via left alone by the edge ECO);
#   - replaces an M8-to-M9 via whose M8 shape meets no M8 strap and overlaps the M8 pad of an
#     M7-to-M8 via with an edge less than MIN_STEP um from the pad's (M8.L.1) by the narrow
#     M8-to-M9 via of the partition stacks at the centre of that pad, inside it.
# It then counts the pairs of M8-to-M9 cuts, of any net, that still overlap without being the same
# cut or stand closer than the spacing, and stops with an error if there is any. M8 and M9 carry no
# signal (signals route up to M7), so no signal wire is touched. It runs on T20's routed database
# after the two other grid ECOs (RF_ECO_DB in, RF_ECO_OUT out, openroad -exit -no_init) and is not
# part of the flow: the grid script makes none of these vias.
read_db $::env(RF_ECO_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m7 [$tech findLayer M7]
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]
set v8 [$tech findLayer V8]
set dbu [$block getDbUnitsPerMicron]
set spacing [expr {round([expr {[info exists ::env(V8_SPACING)] ? $::env(V8_SPACING) : 0.045}] * $dbu)}]
set narrow [$block findVia via8_9_108_288_2_1_114_114]
if {$narrow eq "NULL"} {
  utl::error FLW 160 "the partition stacks' narrow M8-to-M9 via via8_9_108_288_2_1_114_114 is missing"
}

proc inside {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 >= $bx0 && $ay0 >= $by0 && $ax1 <= $bx1 && $ay1 <= $by1}
}
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}
proc inside_any {rect rects} {
  foreach other $rects {
    if {[inside $rect $other]} { return 1 }
  }
  return 0
}
# The shapes of a via box on one layer, placed at the box's origin
proc via_shapes {box layer} {
  set via [$box getBlockVia]
  if {$via eq "NULL"} {
    set via [$box getTechVia]
  }
  lassign [$box getViaXY] x y
  set shapes {}
  foreach shape [$via getBoxes] {
    if {[$shape getTechLayer] eq $layer} {
      lappend shapes [list [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
                           [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]
    }
  }
  return $shapes
}
proc is_via {box bottom top} {
  if {![$box isVia]} { return 0 }
  set via [$box getBlockVia]
  if {$via eq "NULL"} {
    set via [$box getTechVia]
  }
  expr {[$via getBottomLayer] eq $bottom && [$via getTopLayer] eq $top}
}

set min_step [expr {round([expr {[info exists ::env(MIN_STEP)] ? $::env(MIN_STEP) : 0.02}] * $dbu)}]
set min_area [expr {[$m8 getArea] * $dbu * $dbu}]

# The M8-to-M9 vias of both nets, with their M8 and M9 shapes and their cuts, and each net's straps
# and M7-to-M8 pads
set uppers {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  dict set m8_straps $net_name {}
  dict set m9_straps $net_name {}
  dict set m7_pads $net_name {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        if {[is_via $box $m7 $m8]} {
          dict lappend m7_pads $net_name {*}[via_shapes $box $m8]
        } elseif {[is_via $box $m8 $m9]} {
          lappend uppers [list $net_name $swire $box [lindex [via_shapes $box $m8] 0] \
            [lindex [via_shapes $box $m9] 0] [via_shapes $box $v8]]
        }
        continue
      }
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$box getTechLayer] eq $m8} {
        dict lappend m8_straps $net_name $rect
      } elseif {[$box getTechLayer] eq $m9} {
        dict lappend m9_straps $net_name $rect
      }
    }
  }
}

# Pairs of cuts of different vias that overlap without being the same cut or stand too close,
# as pairs of indices into uppers
proc conflicts {uppers spacing} {
  set cuts {}
  set index 0
  foreach upper $uppers {
    foreach cut [lindex $upper 5] {
      lappend cuts [list {*}$cut $index]
    }
    incr index
  }
  set cuts [lsort -integer -index 0 $cuts]
  set count [llength $cuts]
  set pairs {}
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $cuts $i] ax0 ay0 ax1 ay1 a
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $cuts $j] bx0 by0 bx1 by1 b
      if {$bx0 >= $ax1 + $spacing} break
      if {$a == $b} continue
      if {$by0 >= $ay1 + $spacing || $ay0 >= $by1 + $spacing} continue
      if {$ax0 == $bx0 && $ay0 == $by0 && $ax1 == $bx1 && $ay1 == $by1} continue
      lappend pairs [list [expr {min($a, $b)}] [expr {max($a, $b)}]]
    }
  }
  return [lsort -unique $pairs]
}

# RF_VIA8_CHECK_ONLY=1 makes no edit and runs the check on the database as it is
set doomed {}
if {[info exists ::env(RF_VIA8_CHECK_ONLY)] && $::env(RF_VIA8_CHECK_ONLY)} {
  set uppers {}
}
set reasons [dict create conflict 0 small_pad 0 notch 0]
foreach pair [conflicts $uppers $spacing] {
  lassign $pair a b
  set scores {}
  foreach index [list $a $b] {
    lassign [lindex $uppers $index] net_name swire box pad8 pad9 cuts
    set past [expr {![inside_any $pad9 [dict get $m9_straps $net_name]]}]
    lappend scores [list $index $past [llength $cuts]]
  }
  # Past the M9 straps first, then fewer cuts
  set scores [lsort -integer -index 2 $scores]
  set scores [lsort -integer -decreasing -index 1 $scores]
  set victim [lindex $scores 0 0]
  if {![dict exists $doomed $victim]} {
    dict set doomed $victim [list conflict {}]
  }
}
set index 0
foreach upper $uppers {
  lassign $upper net_name swire box pad8 pad9 cuts
  if {![dict exists $doomed $index]} {
    set on_strap 0
    foreach strap [dict get $m8_straps $net_name] {
      if {[overlap $pad8 $strap]} {
        set on_strap 1
        break
      }
    }
    if {!$on_strap} {
      set under {}
      foreach pad [dict get $m7_pads $net_name] {
        if {[overlap $pad $pad8]} {
          lappend under $pad
        }
      }
      lassign $pad8 x0 y0 x1 y1
      if {[llength $under] == 0 && ($x1 - $x0) * ($y1 - $y0) < $min_area} {
        dict set doomed $index [list small_pad {}]
      } else {
        set jogs {}
        foreach pad $under {
          if {[inside $pad8 $pad]} continue
          lassign $pad px0 py0 px1 py1
          foreach d [list [expr {abs($x0 - $px0)}] [expr {abs($x1 - $px1)}] [expr {abs($y0 - $py0)}] [expr {abs($y1 - $py1)}]] {
            if {$d > 0 && $d < $min_step} {
              lappend jogs $pad
              break
            }
          }
        }
        if {[llength $jogs]} {
          dict set doomed $index [list notch $under]
        }
      }
    }
  }
  incr index
}
set added 0
dict for {index entry} $doomed {
  lassign $entry reason under
  lassign [lindex $uppers $index] net_name swire box
  dict incr reasons $reason
  lassign [$box getViaXY] x y
  utl::info FLW 161 "$net_name: M8-to-M9 via [[$box getBlockVia] getName] at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) removed ($reason)"
  foreach pad $under {
    lassign $pad x0 y0 x1 y1
    odb::dbSBox_create $swire $narrow [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
    incr added
  }
  odb::dbSBox_destroy $box
}
utl::info FLW 162 "M8-to-M9 vias removed: [dict get $reasons conflict] beside another via's cuts, [dict get $reasons small_pad] on a lone M8 pad under the minimum area, [dict get $reasons notch] with a jog in M8 ($added narrow vias in their place)"

# The check, on the edited database
set uppers {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[is_via $box $m8 $m9]} {
        lappend uppers [list $net_name $swire $box {} {} [via_shapes $box $v8]]
      }
    }
  }
}
set left [conflicts $uppers $spacing]
foreach pair [lrange $left 0 19] {
  lassign $pair a b
  set where {}
  foreach index $pair {
    lassign [lindex $uppers $index] net_name swire box
    lassign [$box getViaXY] x y
    lappend where "$net_name ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}])"
  }
  utl::warn FLW 163 "M8-to-M9 cuts too close: [join $where { and }]"
}
utl::info FLW 164 "[llength $uppers] M8-to-M9 vias, [llength $left] pairs with cuts closer than [expr {$spacing / double($dbu)}] um"
if {[llength $left]} {
  utl::error FLW 165 "[llength $left] pairs of M8-to-M9 vias have cuts that overlap or stand too close"
}
odb::write_db [ord::get_db] $::env(RF_ECO_OUT)
