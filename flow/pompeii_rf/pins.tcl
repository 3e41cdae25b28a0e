set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_y1 [expr {[[$block getDieArea] yMax] / double($dbu)}]
lassign $::env(NOTCH_AREA) notch_x0 notch_y0 notch_x1 notch_y1

# Places the named ports in order, evenly spaced from start to end along one edge and on the
# nearest track. A side of south or north takes vertical layers at the edge line y = at, west
# or east takes horizontal layers at x = at. The pin reaches into the block from that line.
proc place_along {names layers side at start end {length 0.4}} {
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

# SOUTH EDGE: RESULTS AND OPERANDS
# A cluster owns two results (18 tag bits, 128 data bits) and two slots (four 64-bit
# sources). Each cluster's pins sit below its column, the south row's on M5 and the north
# row's on M7, which crosses the south row.
set bits_per_cluster {res_valid 2 res_tag 18 res_data 128 opnd_valid 2 opnd_data 256}
set south_ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(res_valid|res_tag|res_data|opnd_valid|opnd_data)} $name -> bus]} {
    continue
  }
  set cluster [expr {[bit_of $name] / [dict get $bits_per_cluster $bus]}]
  set x [partition_pin_x $bterm]
  if {$x eq ""} {
    set x [bit_of $name]
  }
  dict lappend south_ports $cluster [list $x $name]
}
for {set column 0} {$column < 3} {incr column} {
  set box [[$block findInst u_cluster$column] getBBox]
  set start [expr {[$box xMin] / double($dbu)}]
  set end [expr {[$box xMax] / double($dbu)}]
  foreach cluster [list $column [expr {$column + 3}]] layer {M5 M7} {
    set names {}
    foreach entry [lsort -real -index 0 [lsort -dictionary -index 1 [dict get $south_ports $cluster]]] {
      lappend names [lindex $entry 1]
    }
    place_along $names $layer south 0 $start $end
  }
}

# NOTCH EDGES: SCHEDULER
# Walking from the notch's north-west corner down its west edge and east along its south
# edge: the south row's selects, stall at the inner corner, then the north row's selects.
set select_ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^sel_(valid|src_valid|src_tag|src_hint)} $name -> bus]} {
    set per_cluster [dict get {valid 2 src_valid 4 src_tag 36 src_hint 8} $bus]
    dict lappend select_ports [expr {[bit_of $name] / $per_cluster}] $name
  }
}
set west_names {}
foreach cluster {0 1 2} {
  lappend west_names {*}[lsort -dictionary [dict get $select_ports $cluster]]
}
place_along $west_names {M4 M6} east $notch_x0 [expr {$notch_y1 - 0.5}] [expr {$notch_y0 + 1.5}]
set south_names {stall}
foreach cluster {3 4 5} {
  lappend south_names {*}[lsort -dictionary [dict get $select_ports $cluster]]
}
place_along $south_names {M5 M7} north $notch_y0 [expr {$notch_x0 + 0.5}] [expr {$notch_x1 - 1.0}]

# WEST EDGE: RING AND SCAN
# The ring enters beside the ring logic in the west arm, scan below it beside the band.
set ring_names {cfg_clk cfg_rst_n cfg_shift cfg_update cfg_capture cfg_in cfg_out}
place_along $ring_names {M4 M6} west 0 [expr {$notch_y1 - 8}] [expr {$notch_y0 + 8}]
set scan_names {scan_en}
for {set chain 0} {$chain < 14} {incr chain} {
  lappend scan_names "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set north_top [expr {[[[$block findInst u_cluster3] getBBox] yMax] / double($dbu)}]
place_along $scan_names {M4 M6} west 0 [expr {$notch_y0 - 5}] [expr {$north_top + 5}]

# NORTH EDGE OF THE WEST ARM: CLOCK AND RESET
set arm_middle [expr {$notch_x0 / 2.0}]
place_along {clk} {M7} north $die_y1 [expr {$arm_middle - 1}] [expr {$arm_middle + 1}]
place_along {rst_n} {M5} north $die_y1 [expr {$arm_middle + 2}] [expr {$arm_middle + 4}]

# Every port must have a place, so that a new port in the RTL stops the flow here
foreach bterm [$block getBTerms] {
  set pins [$bterm getBPins]
  if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] in {NONE UNPLACED}} {
    utl::error FLW 10 "port [$bterm getName] has no place on the outline"
  }
}
