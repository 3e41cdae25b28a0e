set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
lassign $::env(NOTCH_AREA) notch_x0 notch_y0 notch_x1 notch_y1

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

# NAMED POSITIONS
set positions [dict create \
  die_x0 [expr {[$die xMin] / double($dbu)}] die_y0 [expr {[$die yMin] / double($dbu)}] \
  die_x1 [expr {[$die xMax] / double($dbu)}] die_y1 [expr {[$die yMax] / double($dbu)}] \
  notch_x0 $notch_x0 notch_y0 $notch_y0 notch_x1 $notch_x1 notch_y1 $notch_y1]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set name [$inst getName]
    dict set positions $name.x0 [expr {[$box xMin] / double($dbu)}]
    dict set positions $name.y0 [expr {[$box yMin] / double($dbu)}]
    dict set positions $name.x1 [expr {[$box xMax] / double($dbu)}]
    dict set positions $name.y1 [expr {[$box yMax] / double($dbu)}]
  }
}

proc position {text positions order_file} {
  set pattern {[A-Za-z_][A-Za-z0-9_.]*}
  foreach name [regexp -all -inline $pattern $text] {
    if {![dict exists $positions $name]} {
      utl::error FLW 11 "$order_file: $text names an unknown position $name"
    }
  }
  return [expr [subst [regsub -all $pattern $text {[dict get $positions &]}]]]
}

# Places the named ports in order, evenly spaced from start to end along one edge and on the
# nearest track. A side of south or north takes vertical layers at the edge line y = at, west
# or east takes horizontal layers at x = at. The pin reaches into the block from that line.
proc place_along {names layers side at start end length} {
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set tech [ord::get_db_tech]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set step [expr {($end - $start) / double($count)}]
  set half [expr {$length / 2.0}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set width [expr {[[$tech findLayer $layer] getWidth] / double($dbu)}]
    set along [expr {$start + ($index + 0.5) * $step}]
    set grid [[ord::get_db_block] findTrackGrid [$tech findLayer $layer]]
    if {$side in {south north}} {
      lassign [$grid getGridPatternX 0] origin lines spacing
    } else {
      lassign [$grid getGridPatternY 0] origin lines spacing
    }
    set track [expr {round(($along * $dbu - $origin) / double($spacing))}]
    set along [expr {($origin + $track * $spacing) / double($dbu)}]
    switch $side {
      south { set location [list $along [expr {$at + $half}]]; set size [list $width $length] }
      north { set location [list $along [expr {$at - $half}]]; set size [list $width $length] }
      west  { set location [list [expr {$at + $half}] $along]; set size [list $length $width] }
      east  { set location [list [expr {$at - $half}] $along]; set size [list $length $width] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    incr index
  }
}

# Port names of one entry: name, name[i] or name[i..j]
proc expand_pins {spec order_file} {
  if {![regexp {^([^\[\]]+)(?:\[(\d+)(?:\.\.(\d+))?\])?$} $spec -> name first last]} {
    utl::error FLW 12 "$order_file: cannot read the pins $spec"
  }
  if {$first eq ""} {
    return [list $name]
  }
  if {$last eq ""} {
    set last $first
  }
  set names {}
  for {set i $first} {$i <= $last} {incr i} {
    lappend names "$name\[$i\]"
  }
  return $names
}

# Bit index of a port name, 0 for a scalar
proc bit_of {name} {
  if {[regexp {\[(\d+)\]$} $name -> bit]} {
    return $bit
  }
  return 0
}

# Centre x of the partition pin that the port's net reaches, or an empty string
proc partition_pin_x {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set box [$iterm getBBox]
      return [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  return ""
}

# EDGES AND SETTINGS
set pin_rows {}
foreach row $rows {
  switch [lindex $row 0] {
    edge {
      lassign $row -> name faces line
      if {$faces ni {south north west east}} {
        utl::error FLW 13 "$order_file: edge $name faces $faces"
      }
      set side($name) $faces
      set edge_line($name) [position $line $positions $order_file]
    }
    depth {
      set depth [lindex $row 1]
    }
    default {
      lappend pin_rows $row
    }
  }
}
if {![info exists depth]} {
  utl::error FLW 17 "$order_file gives no pin depth"
}

# PLACEMENT
foreach row $pin_rows {
  set specs [lassign $row edge layers from to order]
  if {![info exists side($edge)]} {
    utl::error FLW 14 "$order_file: row [lrange $row 0 4] is on an unknown edge"
  }
  set names {}
  foreach spec $specs {
    lappend names {*}[expand_pins $spec $order_file]
  }
  if {$order eq "partition"} {
    set entries {}
    foreach name $names {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        utl::error FLW 15 "$order_file: $name is not a port of [$block getName]"
      }
      set x [partition_pin_x $bterm]
      if {$x eq ""} {
        set x [bit_of $name]
      }
      lappend entries [list $x $name]
    }
    set names {}
    foreach entry [lsort -real -index 0 [lsort -dictionary -index 1 $entries]] {
      lappend names [lindex $entry 1]
    }
  } elseif {$order ne "listed"} {
    utl::error FLW 16 "$order_file: row [lrange $row 0 4] has order $order, not listed or partition"
  }
  place_along $names [split $layers ,] $side($edge) $edge_line($edge) \
    [position $from $positions $order_file] [position $to $positions $order_file] $depth
}

# Every port must have a place, so that a new port in the RTL stops the flow here
foreach bterm [$block getBTerms] {
  set pins [$bterm getBPins]
  if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] in {NONE UNPLACED}} {
    utl::error FLW 10 "port [$bterm getName] has no place on the outline"
  }
}
