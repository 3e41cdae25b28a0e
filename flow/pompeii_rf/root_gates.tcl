# ROOT GATE PLACEMENT AND CLOCK WIRES ACROSS THE PARTITIONS
# A partition's clock pin lies in the middle of its north edge. In T9 the placer put all six root
# gates in the band, about 280 um up, so the south row's gated clock crossed 135 um of channels to
# its pin: 298 ps of slew at u_cluster2/clk at FF, a library hold time of 93 ps there, and hold
# missed by 52 ps into the partitions after global routing. Each root gate therefore sits just
# outside its partition's edge at the clock pin, and the long wire moves ahead of the gate, where
# clock buffers in the channels carry it.

# Free corridors between the partitions: the rows' extent and the vertical channels and strips
proc root_gate_geometry {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $boxes] == 0} {
    utl::error FLW 70 "No partitions found"
  }
  return $boxes
}

# A horizontal or vertical segment crosses a partition when it passes through its interior
proc segment_crosses {x0 y0 x1 y1 boxes} {
  set lx [expr {min($x0, $x1)}]
  set hx [expr {max($x0, $x1)}]
  set ly [expr {min($y0, $y1)}]
  set hy [expr {max($y0, $y1)}]
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$hx > $bx0 && $lx < $bx1 && $hy > $by0 && $ly < $by1} {
      return 1
    }
  }
  return 0
}

proc path_crosses {points boxes} {
  for {set i 1} {$i < [llength $points]} {incr i} {
    lassign [lindex $points [expr {$i - 1}]] x0 y0
    lassign [lindex $points $i] x1 y1
    if {[segment_crosses $x0 $y0 $x1 $y1 $boxes]} {
      return 1
    }
  }
  return 0
}

# Centres of the vertical corridors: the west strip, the channels between columns, the east strip
proc vertical_corridors {boxes} {
  set core [[ord::get_db_block] getCoreArea]
  set edges [list [list [$core xMin] 0]]
  foreach box $boxes {
    lappend edges [list [lindex $box 0] 1] [list [lindex $box 2] 0]
  }
  lappend edges [list [$core xMax] 1]
  set edges [lsort -integer -index 0 [lsort -unique $edges]]
  set centres {}
  set open ""
  foreach edge $edges {
    lassign $edge x starts_box
    if {$starts_box} {
      if {$open ne "" && $x > $open} {
        lappend centres [expr {($open + $x) / 2}]
      }
      set open ""
    } else {
      set open $x
    }
  }
  return [lsort -integer -unique $centres]
}

# A path from (dx, dy) to (gx, gy) of straight segments through the corridors
proc corridor_path {dx dy gx gy boxes} {
  foreach points [list [list [list $dx $dy] [list $gx $dy] [list $gx $gy]] \
                       [list [list $dx $dy] [list $dx $gy] [list $gx $gy]]] {
    if {![path_crosses $points $boxes]} {
      return $points
    }
  }
  set best {}
  set best_length -1
  foreach xv [vertical_corridors $boxes] {
    set points [list [list $dx $dy] [list $xv $dy] [list $xv $gy] [list $gx $gy]]
    if {[path_crosses $points $boxes]} continue
    set length [expr {abs($dx - $xv) + abs($dy - $gy) + abs($xv - $gx)}]
    if {$best_length < 0 || $length < $best_length} {
      set best $points
      set best_length $length
    }
  }
  if {$best_length < 0} {
    utl::error FLW 71 "No path through the channels from ($dx, $dy) to ($gx, $gy)"
  }
  return $best
}

# Point at a distance along a path of straight segments
proc path_point {points distance} {
  for {set i 1} {$i < [llength $points]} {incr i} {
    lassign [lindex $points [expr {$i - 1}]] x0 y0
    lassign [lindex $points $i] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $length} {
      if {$length == 0} {
        return [list $x0 $y0]
      }
      set fraction [expr {double($distance) / $length}]
      return [list [expr {round($x0 + $fraction * ($x1 - $x0))}] [expr {round($y0 + $fraction * ($y1 - $y0))}]]
    }
    set distance [expr {$distance - $length}]
  }
  return [lindex $points end]
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each root gate just outside its partition's edge at the clock pin
proc place_root_gates {gap_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set gap [expr {round($gap_um * $dbu)}]
  set placed 0
  foreach partition [$block getInsts] {
    if {![[$partition getMaster] isBlock]} continue
    set gate [partition_root_gate $partition]
    lassign [iterm_centre [$partition findITerm clk]] pin_x pin_y
    set box [$partition getBBox]
    set width [[$gate getMaster] getWidth]
    set height [[$gate getMaster] getHeight]
    set distances [list [list north [expr {[$box yMax] - $pin_y}]] [list south [expr {$pin_y - [$box yMin]}]] \
                        [list east [expr {[$box xMax] - $pin_x}]] [list west [expr {$pin_x - [$box xMin]}]]]
    set side [lindex [lsort -integer -index 1 $distances] 0 0]
    switch $side {
      north { set x [expr {$pin_x - $width / 2}]; set y [expr {[$box yMax] + $gap}] }
      south { set x [expr {$pin_x - $width / 2}]; set y [expr {[$box yMin] - $gap - $height}] }
      east  { set x [expr {[$box xMax] + $gap}];  set y [expr {$pin_y - $height / 2}] }
      west  { set x [expr {[$box xMin] - $gap - $width}]; set y [expr {$pin_y - $height / 2}] }
    }
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    utl::info FLW 72 [format "%s at (%.2f, %.2f) um, %s of %s's clock pin" [$gate getName] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $side [$partition getName]]
    incr placed
  }
  if {$placed != 6} {
    utl::error FLW 73 "placed $placed root gates, not 6"
  }
}

# Location of a net's driver: an output pin, or the port that drives it
proc net_driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return [iterm_centre $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  utl::error FLW 74 "[$net getName] has no driver"
}

proc path_length {points} {
  set length 0
  for {set i 1} {$i < [llength $points]} {incr i} {
    lassign [lindex $points [expr {$i - 1}]] x0 y0
    lassign [lindex $points $i] x1 y1
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return $length
}

# Length in um of the corridor path from a net's driver to a load
proc clock_wire_length {net load boxes} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [net_driver_location $net] dx dy
  lassign [iterm_centre $load] gx gy
  return [expr {[path_length [corridor_path $dx $dy $gx $gy $boxes]] / double($dbu)}]
}

# Clock buffers every spacing_um along the corridors from the driver of a load's net to the load.
# Returns the input pin of the buffer nearest the driver, or the load itself without buffers.
proc buffer_clock_wire {load buffer_cell spacing_um prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set spacing [expr {round($spacing_um * $dbu)}]
  set net [$load getNet]
  lassign [net_driver_location $net] dx dy
  lassign [iterm_centre $load] gx gy
  set points [corridor_path $dx $dy $gx $gy [root_gate_geometry]]
  set reversed [lreverse $points]
  set length [path_length $points]
  set current $load
  set count 0
  # The resizer refuses to edit a netlist changed by odb since the last estimate (EST-0104)
  if {$length >= $spacing * 3 / 2} {
    estimate_parasitics -placement
  }
  for {set distance $spacing} {$distance < $length - $spacing / 2} {incr distance $spacing} {
    lassign [path_point $reversed $distance] x y
    incr count
    set pin_name "[[$current getInst] getName]/[[$current getMTerm] getName]"
    insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $pin_name] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count
    # The resizer may append a number to the names given, so the buffer is found as the driver
    set buffer ""
    foreach iterm [[$current getNet] getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq "" || [[$buffer getMaster] getName] ne $buffer_cell} {
      utl::error FLW 75 "insert_buffer gave $pin_name no $buffer_cell"
    }
    [[macro_clock_output $buffer] getNet] setSigType CLOCK
    set current [macro_clock_input $buffer]
  }
  utl::info FLW 76 [format "%s: %.1f um of clock wire from %s, %d buffers" \
    "[[$load getInst] getName]/[[$load getMTerm] getName]" [expr {$length / double($dbu)}] [$net getName] $count]
  return $current
}

# Removes the buffers named prefix_* ahead of a load, which then hangs on the chain's source net
proc remove_clock_chain {load prefix} {
  while {1} {
    set net [$load getNet]
    if {$net eq "NULL"} {
      return
    }
    set buffer ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [string match ${prefix}_* [[$iterm getInst] getName]]} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq ""} {
      return
    }
    set source [[macro_clock_input $buffer] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $buffer} {
        $iterm disconnect
        $iterm connect $source
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
}
