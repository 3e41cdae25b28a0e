set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# PIN SLOTS
# Pins sit on every other track of M3 and M5, inside the core's x range. M3 is closed over the macros,
# whose obstructions cover it, and M5 is closed under the supply straps.
set blocked(M3) {}
set blocked(M5) {}
set macro_margin [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked(M3) [list [expr {[$box xMin] - $macro_margin}] [expr {[$box xMax] + $macro_margin}]]
  }
}
set strap_margin [expr {round(0.048 * $dbu)}]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
      lappend blocked(M5) [list [expr {[$box xMin] - $strap_margin}] [expr {[$box xMax] + $strap_margin}]]
    }
  }
}
if {[llength $blocked(M5)] == 0} {
  utl::error FLW 920 "No M5 supply straps found: the power grid must be built before the pins"
}

set slots {}
foreach layer_name {M3 M5} {
  set grid [$block findTrackGrid [$tech findLayer $layer_name]]
  set index 0
  foreach x [$grid getGridX] {
    if {[incr index] % 2} continue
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

# PIN ORDER
# The edges are cut into 64 bit lanes with the control block in the middle. Lane k holds bit k of every
# 64-bit word on that edge, so the operand datapath is sliced by bit. Broadcast and feedthrough bits
# take the same slots on both edges and run straight through on one layer.
proc bus_bits {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

proc lane_bits {name words bit} {
  set bits {}
  for {set word 0} {$word < $words} {incr word} {
    lappend bits "$name\[[expr {$word * 64 + $bit}]\]"
  }
  return $bits
}

# A pin that runs straight through is a pair {north south} on one slot
proc through_pairs {north south bits} {
  set pairs {}
  foreach bit $bits {
    lappend pairs [list "$north\[$bit\]" "$south\[$bit\]"]
  }
  return $pairs
}

proc range_bits {first count} {
  set bits {}
  for {set i $first} {$i < $first + $count} {incr i} {
    lappend bits $i
  }
  return $bits
}

proc lane_indices {words bit} {
  set bits {}
  for {set word 0} {$word < $words} {incr word} {
    lappend bits [expr {$word * 64 + $bit}]
  }
  return $bits
}

# Broadcast, then the column feedthrough's data words (six northbound, four southbound) by bit lane
proc lane_through {bit} {
  return [concat \
    [through_pairs bcast_in_data bcast_out_data [lane_indices 12 $bit]] \
    [through_pairs feed_north_out feed_north_in [lane_indices 6 $bit]] \
    [through_pairs feed_south_in feed_south_out [lane_indices 4 $bit]]]
}

set control_through [concat \
  [through_pairs bcast_in_valid bcast_out_valid [range_bits 0 12]] \
  [through_pairs bcast_in_tag bcast_out_tag [range_bits 0 108]] \
  [through_pairs feed_north_out feed_north_in [range_bits 384 77]] \
  [through_pairs feed_south_in feed_south_out [range_bits 256 2]]]
set control_north [concat \
  cfg_clk cfg_rst_n cfg_shift cfg_update cfg_capture cfg_in cfg_out \
  scan_en [bus_bits scan_in 2] [bus_bits scan_out 2] \
  rst_n [bus_bits cluster_id 3] rc_flush idle stall_req stall \
  [bus_bits sel_valid 2] [bus_bits sel_src_valid 4] [bus_bits sel_src_tag 36] [bus_bits sel_src_hint 8] \
  clk \
  [bus_bits grant_valid 2] [bus_bits grant_addr 12] \
  [bus_bits miss_valid 2] [bus_bits miss_tag 18] [bus_bits miss_group 8] [bus_bits miss_src 4] \
  [bus_bits ret_valid 2] [bus_bits ret_group 8] [bus_bits ret_src 4]]
set control_south [concat [bus_bits res_valid 2] [bus_bits res_tag 18] [bus_bits opnd_valid 2]]

set groups {}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend groups [list [lane_through $bit] \
    [concat [lane_bits ret_data 2 $bit] [lane_bits slice_data 2 $bit]] \
    [concat [lane_bits res_data 2 $bit] [lane_bits opnd_data 4 $bit]]]
}
lappend groups [list $control_through $control_north $control_south]
for {set bit 32} {$bit < 64} {incr bit} {
  lappend groups [list [lane_through $bit] \
    [concat [lane_bits ret_data 2 $bit] [lane_bits slice_data 2 $bit]] \
    [concat [lane_bits res_data 2 $bit] [lane_bits opnd_data 4 $bit]]]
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

set north_y [expr {[$die yMax] / double($dbu)}]
set south_y [expr {[$die yMin] / double($dbu)}]

# Pins are 144 nm deep, at the minimum width of their layer
proc put_pin {name slot edge_y inward dbu} {
  lassign $slot x layer_name
  set width [dict get {M3 0.018 M5 0.024} $layer_name]
  set depth 0.144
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
    put_pin [lindex $pair 0] $slot $north_y -1 $dbu
    put_pin [lindex $pair 1] $slot $south_y 1 $dbu
    incr placed 2
  }
  foreach {names edge_y inward} [list $north $north_y -1 $south $south_y 1] {
    if {[llength $names] == 0} continue
    foreach name $names pick [spread [llength $names] [llength $rest]] {
      put_pin $name [lindex $rest $pick] $edge_y $inward $dbu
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
    utl::error FLW 922 "Port [$bterm getName] has no place in the pin plan"
  }
}
if {$placed != $signal_ports} {
  utl::error FLW 923 "Pin plan placed $placed pins for $signal_ports signal ports"
}
utl::info FLW 924 "Placed $placed pins on [llength $slots] slots per edge"
