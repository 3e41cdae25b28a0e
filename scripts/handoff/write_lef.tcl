set level $::env(HANDOFF_LEVEL)
set out $::env(HANDOFF_OUT)
read_db $::env(HANDOFF_ODB)

# SUPPLY PINS
# A level whose grid has no pin shapes is reached through its top straps: these become the pins
set block [ord::get_db_block]
set tech [ord::get_db_tech]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set bterm [$block findBTerm [$net getName]]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net [$net getName]]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
  }
  if {[llength [$bterm getBPins]]} continue
  set top_level 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        set top_level [expr {max($top_level, [[$box getTechLayer] getRoutingLevel])}]
      }
    }
  }
  if {$top_level == 0} {
    utl::error FLW 1201 "[$net getName] has no straps to make pins of"
  }
  set straps 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getRoutingLevel] != $top_level} continue
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $bpin setPlacementStatus FIRM
      incr straps
    }
  }
  utl::info FLW 1202 "[$net getName]: $straps straps on [[$tech findRoutingLayer $top_level] getName] made pins"
}

write_abstract_lef -bloat_occupied_layers $out/$level.lef

# OUTLINE LEFT TO THE NEXT LEVEL
# An area obstructed on every routing layer of the level (the top's notch) holds nothing of it.
# The abstract covers whole layers, so such areas are cut out of its obstructions.
set routing_layers [llength [lsearch -all -inline -exact [lmap layer [$tech getLayers] {$layer getType}] ROUTING]]
set areas {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  dict lappend areas [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [[$box getTechLayer] getName]
}
set holes {}
dict for {area layers} $areas {
  set routing 0
  foreach name [lsort -unique $layers] {
    if {[[$tech findLayer $name] getType] eq "ROUTING"} {
      incr routing
    }
  }
  if {$routing == $routing_layers} {
    lappend holes $area
  }
}
if {![llength $holes]} {
  exit
}

proc subtract {rects hole} {
  lassign $hole hx0 hy0 hx1 hy1
  set pieces {}
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    if {$hx0 >= $x1 || $hx1 <= $x0 || $hy0 >= $y1 || $hy1 <= $y0} {
      lappend pieces $rect
      continue
    }
    if {$hy0 > $y0} { lappend pieces [list $x0 $y0 $x1 $hy0] }
    if {$hy1 < $y1} { lappend pieces [list $x0 $hy1 $x1 $y1] }
    set low [expr {max($y0, $hy0)}]
    set high [expr {min($y1, $hy1)}]
    if {$hx0 > $x0} { lappend pieces [list $x0 $low $hx0 $high] }
    if {$hx1 < $x1} { lappend pieces [list $hx1 $low $x1 $high] }
  }
  return $pieces
}

set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set cover [list [list 0 0 [expr {[$die xMax] - [$die xMin]}] [expr {[$die yMax] - [$die yMin]}]]]
foreach hole $holes {
  lassign $hole x0 y0 x1 y1
  set cover [subtract $cover [list [expr {$x0 - [$die xMin]}] [expr {$y0 - [$die yMin]}] \
                                   [expr {$x1 - [$die xMin]}] [expr {$y1 - [$die yMin]}]]]
}
set rects [lmap rect $cover {
  format "     RECT %s ;" [join [lmap value $rect {format %.3f [expr {$value / double($dbu)}]}] " "]
}]

# write_abstract_lef gives each covered layer one rectangle of the whole outline
set lef [open $out/$level.lef]
set text [read $lef]
close $lef
set outline [format "%.3f %.3f" [expr {([$die xMax] - [$die xMin]) / double($dbu)}] \
                                 [expr {([$die yMax] - [$die yMin]) / double($dbu)}]]
set replaced 0
set lines {}
foreach line [split $text "\n"] {
  if {[regexp {^\s*RECT\s+0(\.0+)?\s+0(\.0+)?\s+(\S+)\s+(\S+)\s*;} $line -> - - width height]
      && [format "%.3f %.3f" $width $height] eq $outline} {
    lappend lines {*}$rects
    incr replaced
  } else {
    lappend lines $line
  }
}
if {$replaced == 0} {
  utl::error FLW 1203 "$out/$level.lef has no obstruction of the whole outline to cut [llength $holes] areas from"
}
set lef [open $out/$level.lef w]
puts -nonewline $lef [join $lines "\n"]
close $lef
utl::info FLW 1204 "[llength $holes] areas obstructed on every routing layer cut from $replaced layer obstructions"
