set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# PIN ORDER FILE
# An indented line carries on the row above it
set order_file [file join [file dirname [info script]] pin_order.txt]
set stream [open $order_file]
set rows {}
foreach line [split [read $stream] "\n"] {
  set words [regexp -all -inline {\S+} [regsub {#.*} $line {}]]
  if {[llength $words] == 0} continue
  if {[string is space [string index $line 0]] && [llength $rows]} {
    lset rows end [concat [lindex $rows end] $words]
  } else {
    lappend rows $words
  }
}
close $stream

set positions [dict create \
  die_x0 [expr {[$die xMin] / double($dbu)}] die_y0 [expr {[$die yMin] / double($dbu)}] \
  die_x1 [expr {[$die xMax] / double($dbu)}] die_y1 [expr {[$die yMax] / double($dbu)}]]
set slot_rules {}
set bands {}
set pin_rows {}
foreach row $rows {
  switch [lindex $row 0] {
    edge {
      lassign $row -> name faces line
      if {$faces ni {north south} || ![dict exists $positions $line]} {
        utl::error FLW 925 "$order_file: edge $name must face north or south on die_y0 or die_y1"
      }
      set edge_y($name) [dict get $positions $line]
      set inward($name) [expr {$faces eq "north" ? -1 : 1}]
    }
    slot {
      lappend slot_rules [lrange $row 1 end]
    }
    band {
      lappend bands [lrange $row 1 end]
    }
    default {
      lappend pin_rows $row
    }
  }
}
if {![info exists edge_y(north)] || ![info exists edge_y(south)]} {
  utl::error FLW 925 "$order_file must name the edges north and south"
}

# PIN SLOTS
set pin_sizes {}
foreach rule $slot_rules {
  lassign $rule layer_name width depth every closed_under margin
  dict set pin_sizes $layer_name [list $width $depth]
  if {$margin eq "halo"} {
    set margin $::env(MACRO_ROWS_HALO_X)
  }
  set margin [expr {round($margin * $dbu)}]
  set blocked($layer_name) {}
  if {$closed_under eq "macros"} {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend blocked($layer_name) [list [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}]]
      }
    }
  } elseif {$closed_under eq "straps"} {
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND}} continue
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
          lappend blocked($layer_name) [list [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}]]
        }
      }
    }
    if {[llength $blocked($layer_name)] == 0} {
      utl::error FLW 920 "No $layer_name supply straps found: the power grid must be built before the pins"
    }
  } else {
    utl::error FLW 926 "$order_file: slots on $layer_name are closed under macros or straps, not $closed_under"
  }
}

set slots {}
foreach rule $slot_rules {
  lassign $rule layer_name width depth every
  set grid [$block findTrackGrid [$tech findLayer $layer_name]]
  set index 0
  foreach x [$grid getGridX] {
    if {[incr index] % $every} continue
    if {$x < [$core xMin] || $x > [$core xMax]} continue
    set free 1
    foreach span $blocked($layer_name) {
      if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend slots [list $x $layer_name]
    }
  }
}
set slots [lsort -integer -index 0 $slots]

# PIN GROUPS
# One group per band and lane, each holding its through pairs and its north and south pins in order
proc expand_pins {spec lane order_file} {
  if {![regexp {^([^\[\]]+)(?:\[([^\]]+)\])?$} $spec -> name index]} {
    utl::error FLW 927 "$order_file: cannot read the pins $spec"
  }
  if {$index eq ""} {
    return [list $name]
  }
  set base 0
  set step 1
  if {[regexp {^lane\+(\d+)\*(.+)$} $index -> step index]} {
    if {$lane eq ""} {
      utl::error FLW 927 "$order_file: $spec outside a lane band"
    }
    set base $lane
  }
  if {![regexp {^(\d+)(?:\.\.(\d+))?$} $index -> first last]} {
    utl::error FLW 927 "$order_file: cannot read the pins $spec"
  }
  if {$last eq ""} {
    set last $first
  }
  set names {}
  for {set i $first} {$i <= $last} {incr i} {
    lappend names "$name\[[expr {$base + $step * $i}]\]"
  }
  return $names
}

set groups {}
foreach band $bands {
  lassign $band band_name lanes
  if {[regexp {^(\d+)\.\.(\d+)$} $lanes -> first last]} {
    set lanes {}
    for {set lane $first} {$lane <= $last} {incr lane} {
      lappend lanes $lane
    }
  } else {
    set lanes [list ""]
  }
  foreach lane $lanes {
    set through {}
    set edge_pins [dict create north {} south {}]
    foreach row $pin_rows {
      set specs [lassign $row row_band edge]
      if {$row_band ne $band_name} continue
      set names {}
      foreach spec $specs {
        lappend names [expand_pins $spec $lane $order_file]
      }
      if {$edge eq "through"} {
        lassign $names north_names south_names
        if {[llength $names] != 2 || [llength $north_names] != [llength $south_names]} {
          utl::error FLW 928 "$order_file: through row [lrange $row 0 3] needs a north and a south run of one length"
        }
        foreach north_name $north_names south_name $south_names {
          lappend through [list $north_name $south_name]
        }
      } elseif {$edge in {north south}} {
        dict lappend edge_pins $edge {*}[concat {*}$names]
      } else {
        utl::error FLW 928 "$order_file: row [lrange $row 0 3] has edge $edge, not through, north or south"
      }
    }
    lappend groups [list $through [dict get $edge_pins north] [dict get $edge_pins south]]
  }
}

# SLOT ASSIGNMENT
# Each group gets a share of the slots in proportion to its fuller edge
set demand 0
foreach group $groups {
  lassign $group through north south
  incr demand [expr {[llength $through] + max([llength $north], [llength $south])}]
}
if {$demand > [llength $slots]} {
  utl::error FLW 921 "$demand pins per edge need more than the [llength $slots] free slots"
}

proc spread {count available} {
  set picks {}
  for {set i 0} {$i < $count} {incr i} {
    lappend picks [expr {int(($i + 0.5) * $available / $count)}]
  }
  return $picks
}

proc put_pin {name slot edge_y inward pin_sizes dbu} {
  lassign $slot x layer_name
  lassign [dict get $pin_sizes $layer_name] width depth
  place_pin -pin_name $name -layer $layer_name \
    -location [list [expr {$x / double($dbu)}] [expr {$edge_y + $inward * $depth / 2.0}]] \
    -pin_size [list $width $depth]
}

set placed 0
set taken 0
set first 0
foreach group $groups {
  lassign $group through north south
  incr taken [expr {[llength $through] + max([llength $north], [llength $south])}]
  set last [expr {int(round(double($taken) * [llength $slots] / $demand))}]
  set window [lrange $slots $first [expr {$last - 1}]]
  set first $last

  set through_picks [spread [llength $through] [llength $window]]
  set rest {}
  for {set i 0} {$i < [llength $window]} {incr i} {
    if {$i ni $through_picks} {
      lappend rest [lindex $window $i]
    }
  }
  foreach pair $through pick $through_picks {
    set slot [lindex $window $pick]
    put_pin [lindex $pair 0] $slot $edge_y(north) $inward(north) $pin_sizes $dbu
    put_pin [lindex $pair 1] $slot $edge_y(south) $inward(south) $pin_sizes $dbu
    incr placed 2
  }
  foreach edge {north south} names [list $north $south] {
    if {[llength $names] == 0} continue
    foreach name $names pick [spread [llength $names] [llength $rest]] {
      put_pin $name [lindex $rest $pick] $edge_y($edge) $inward($edge) $pin_sizes $dbu
      incr placed
    }
  }
}

# Every signal port must have been placed exactly once
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  incr signal_ports
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 922 "Port [$bterm getName] has no place in $order_file"
  }
}
if {$placed != $signal_ports} {
  utl::error FLW 923 "Pin plan placed $placed pins for $signal_ports signal ports"
}
utl::info FLW 924 "Placed $placed pins on [llength $slots] slots per edge"
