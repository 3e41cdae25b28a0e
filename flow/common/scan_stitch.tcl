proc scan_signal_iterms {inst io} {
  set found {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq $io} {
      lappend found $iterm
    }
  }
  return $found
}

proc scan_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

# The input port at the root of a clock pin, through buffers, inverters and clock gates
proc scan_clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [scan_net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[llength [scan_signal_iterms $inst INPUT]] == 1} {
      set net [[lindex [scan_signal_iterms $inst INPUT] 0] getNet]
    } else {
      utl::error FLW 940 "Clock of [[$iterm getInst] getName] passes through [$inst getName] ($master_name)"
    }
  }
  utl::error FLW 941 "Clock of [[$iterm getInst] getName] is deeper than 64 cells"
}

proc scan_port_location {bterm} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set margin [expr {2 * [$block getDbUnitsPerMicron]}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - $margin)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - $margin)}]
  return [list $x $y]
}

proc scan_place {inst location} {
  lassign $location x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# The net behind the port's input buffer, which is added where the flow left none
proc scan_input_net {port buffer_master buffer_name} {
  set net [$port getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [[lindex [scan_signal_iterms $inst OUTPUT] 0] getNet]
    }
  }
  if {[llength $loads] > 0} {
    utl::error FLW 951 "Port [$port getName] already drives [llength $loads] pins without a port buffer"
  }
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $buffer_master $buffer_name]
  [lindex [scan_signal_iterms $buffer INPUT] 0] connect $net
  set buffered [odb::dbNet_create $block "${buffer_name}_out"]
  [lindex [scan_signal_iterms $buffer OUTPUT] 0] connect $buffered
  scan_place $buffer [scan_port_location $port]
  return $buffered
}

# Cells that only passed a constant or a dead value on to the port, once it is cut loose
proc scan_remove_dead_driver {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} {
        incr loads
      }
    }
    if {$loads > 0} {
      return
    }
    set driver [scan_net_driver $net]
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    set inputs [scan_signal_iterms $inst INPUT]
    if {[llength $inputs] > 1} {
      return
    }
    set next [expr {[llength $inputs] ? [[lindex $inputs 0] getNet] : "NULL"}]
    utl::info FLW 942 "Scan: removing [$inst getName] ([[$inst getMaster] getName]), which drove [$net getName]"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

# Serpentine over bands of the core, down the west side of the split and back up the east side,
# so that a chain starts and ends near its ports
proc scan_order {units split_x} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set count [llength $units]
  if {$count == 0} {
    return {}
  }

  # Band height balances the hop along a band against the jitter across it
  set area [expr {double([$core dx]) * [$core dy]}]
  set band [expr {max(0.54 * $dbu, min(10.0 * $dbu, sqrt(3.0 * $area / $count)))}]
  set bands [expr {int(ceil([$core dy] / $band))}]

  set west {}
  set east {}
  foreach unit $units {
    lassign $unit x y
    set row [expr {min($bands - 1, int(([$core yMax] - $y) / $band))}]
    if {$x < $split_x} {
      lappend west [list $row $x $unit]
    } else {
      lappend east [list $row $x $unit]
    }
  }

  set order {}
  for {set row 0} {$row < $bands} {incr row} {
    set members [lsearch -all -inline -integer -index 0 $west $row]
    set direction [expr {$row % 2 ? "-increasing" : "-decreasing"}]
    foreach member [lsort -real -index 1 $direction $members] {
      lappend order [lindex $member 2]
    }
  }
  for {set row [expr {$bands - 1}]} {$row >= 0} {incr row -1} {
    set members [lsearch -all -inline -integer -index 0 $east $row]
    set direction [expr {$row % 2 ? "-decreasing" : "-increasing"}]
    foreach member [lsort -real -index 1 $direction $members] {
      lappend order [lindex $member 2]
    }
  }
  return $order
}

# Length of a walk through units, from a point
proc scan_walk_length {here units} {
  set length 0
  foreach unit $units {
    set length [expr {$length + abs([lindex $unit 0] - [lindex $here 0]) + abs([lindex $unit 1] - [lindex $here 1])}]
    set here $unit
  }
  return $length
}

# Order within one group: the shorter of a greedy nearest-neighbour walk and a serpentine over the
# group's bounding box from each of its corners
proc scan_group_order {units here} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set candidates {}

  set pending $units
  set walk {}
  set at $here
  while {[llength $pending]} {
    set best 0
    set best_distance -1
    set position 0
    foreach unit $pending {
      set distance [expr {abs([lindex $unit 0] - [lindex $at 0]) + abs([lindex $unit 1] - [lindex $at 1])}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $position
        set best_distance $distance
      }
      incr position
    }
    set at [lindex $pending $best]
    lappend walk $at
    set pending [lreplace $pending $best $best]
  }
  lappend candidates $walk

  set xs [lmap unit $units {lindex $unit 0}]
  set ys [lmap unit $units {lindex $unit 1}]
  set left [tcl::mathfunc::min {*}$xs]
  set right [tcl::mathfunc::max {*}$xs]
  set bottom [tcl::mathfunc::min {*}$ys]
  set top [tcl::mathfunc::max {*}$ys]
  set area [expr {max($right - $left, $dbu) * max($top - $bottom, $dbu)}]
  set band [expr {max(0.54 * $dbu, sqrt(3.0 * $area / [llength $units]))}]
  set bands [expr {int(($top - $bottom) / $band) + 1}]
  set rows [dict create]
  foreach unit $units {
    dict lappend rows [expr {int(($top - [lindex $unit 1]) / $band)}] $unit
  }
  foreach from_top {1 0} {
    foreach from_left {1 0} {
      set order {}
      for {set step 0} {$step < $bands} {incr step} {
        set row [expr {$from_top ? $step : $bands - 1 - $step}]
        if {![dict exists $rows $row]} continue
        set rightward [expr {($step % 2 == 0) == $from_left}]
        lappend order {*}[lsort -real -index 0 [expr {$rightward ? "-increasing" : "-decreasing"}] [dict get $rows $row]]
      }
      lappend candidates $order
    }
  }

  set best {}
  set best_length -1
  foreach order $candidates {
    set length [scan_walk_length $here $order]
    if {$best_length < 0 || $length < $best_length} {
      set best $order
      set best_length $length
    }
  }
  return $best
}

# One chain for each entry {clock scan_in scan_out end}, through every scan flop that the clock
# reaches directly or behind clock gates, ending on the flop that matches end. The order comes
# from the cells' places, so stitching must follow global placement.
proc stitch_scan_chains {chains buffer_name report_file} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set buffer_master [$db findMaster $buffer_name]
  if {$buffer_master eq "NULL"} {
    utl::error FLW 943 "Scan port buffer $buffer_name is not in the library"
  }

  # ENABLE NET
  # Where the port already has its input buffer, the flops hang on the buffered net
  set enable_port [$block findBTerm scan_en]
  if {$enable_port eq "NULL"} {
    utl::error FLW 944 "The design has no scan_en port"
  }
  set enable_net [$enable_port getNet]
  set enable_loads [$enable_net getITerms]
  if {[llength $enable_loads] == 1} {
    set load_inst [[lindex $enable_loads 0] getInst]
    if {[string match BUF* [[$load_inst getMaster] getName]]} {
      set enable_net [[lindex [scan_signal_iterms $load_inst OUTPUT] 0] getNet]
    }
  }

  # FLOPS BY CLOCK
  set domains [dict create]
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} continue
    set root [scan_clock_root [$inst findITerm CLK]]
    if {$root eq ""} {
      utl::error FLW 945 "Scan flop [$inst getName] has no clock from a port"
    }
    dict lappend domains $root $inst
  }
  set wanted {}
  foreach chain $chains {
    lappend wanted [lindex $chain 0]
  }
  dict for {root flops} $domains {
    if {$root ni $wanted} {
      utl::error FLW 946 "[llength $flops] scan flops are clocked from $root, which has no chain"
    }
  }

  set report [open $report_file w]
  set index 0
  foreach chain $chains {
    lassign $chain clock in_name out_name
    set flops [expr {[dict exists $domains $clock] ? [dict get $domains $clock] : {}}]
    if {[llength $flops] == 0} {
      utl::error FLW 947 "No scan flops on clock $clock"
    }

    # SYNCHRONIZER PAIRS
    # A first stage is followed in the chain by its own second stage, so that it feeds no other flop
    # and never ends a chain
    set units {}
    set paired {}
    foreach inst $flops {
      set name [$inst getName]
      if {![regexp {^(.*\.)meta_q} $name -> prefix]} continue
      set partners {}
      foreach other $flops {
        set other_name [$other getName]
        if {$other ne $inst && [string first $prefix $other_name] == 0 && ![string match *meta_q* $other_name]} {
          lappend partners $other
        }
      }
      if {[llength $partners] != 1} {
        utl::error FLW 948 "Synchronizer $name has [llength $partners] second stages"
      }
      lassign [$inst getLocation] x y
      lappend units [list $x $y [list $inst [lindex $partners 0]]]
      lappend paired $inst [lindex $partners 0]
    }
    foreach inst $flops {
      if {$inst in $paired} continue
      lassign [$inst getLocation] x y
      lappend units [list $x $y [list $inst]]
    }

    set in_port [$block findBTerm $in_name]
    set out_port [$block findBTerm $out_name]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
      utl::error FLW 949 "Scan ports $in_name and $out_name must both exist"
    }
    set in_location [scan_port_location $in_port]
    set out_location [scan_port_location $out_port]
    set split_x [expr {([lindex $in_location 0] + [lindex $out_location 0]) / 2}]

    # CLOCK GROUPS
    # Flops behind one clock gate share a subtree, so a chain that finishes each group before the next
    # one sees clock skew only where it changes group, and needs few hold buffers. Groups follow the
    # serpentine by their centres.
    set groups [dict create]
    foreach unit $units {
      set clock_net [[[lindex $unit 2 0] findITerm CLK] getNet]
      dict lappend groups [$clock_net getName] $unit
    }
    set centres {}
    dict for {clock_name members} $groups {
      set sum_x 0.0
      set sum_y 0.0
      foreach unit $members {
        set sum_x [expr {$sum_x + [lindex $unit 0]}]
        set sum_y [expr {$sum_y + [lindex $unit 1]}]
      }
      set count [llength $members]
      lappend centres [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $clock_name]
    }

    set order {}
    set here $in_location
    foreach centre [scan_order $centres $split_x] {
      foreach unit [scan_group_order [dict get $groups [lindex $centre 2]] $here] {
        lappend order {*}[lindex $unit 2]
        set here [lrange $unit 0 1]
      }
    }

    # CHAIN END
    # The last flop drives scan_out in functional mode too, so it must be one that reset clears
    # Synthesis may name the flop after the port it drives, so the entry lists patterns to try
    set end_patterns [lindex $chain 3]
    if {[llength $end_patterns] == 0} {
      utl::error FLW 952 "Chain on $clock names no reset register to end on"
    }
    set names [lmap inst $order {$inst getName}]
    set ends {}
    foreach pattern $end_patterns {
      set ends [lsearch -all -glob $names $pattern]
      if {[llength $ends] == 1} break
    }
    if {[llength $ends] != 1} {
      utl::error FLW 953 "Chain end [join $end_patterns { or }] matches [llength $ends] flops on $clock"
    }
    set end_inst [lindex $order [lindex $ends 0]]
    set order [lreplace $order [lindex $ends 0] [lindex $ends 0]]
    lappend order $end_inst

    set previous [scan_input_net $in_port $buffer_master "scan_in_buffer_$index"]

    # LINKS
    set link 0
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      [$inst findITerm SE] connect $enable_net
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_chain_${index}_link_$link"]
        $output connect $previous
      }
      incr link
    }

    # SCAN OUT
    # The port was tied low in the RTL. Its tie and port buffer go, and the chain end takes their place.
    set out_net [$out_port getNet]
    set old_driver [scan_net_driver $out_net]
    if {$old_driver ne "NULL"} {
      set old_net [odb::dbNet_create $block "scan_out_unused_$index"]
      $old_driver disconnect
      $old_driver connect $old_net
      scan_remove_dead_driver $old_net
    }
    set out_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    [lindex [scan_signal_iterms $out_buffer INPUT] 0] connect $previous
    [lindex [scan_signal_iterms $out_buffer OUTPUT] 0] connect $out_net
    scan_place $out_buffer $out_location

    # RECORD
    set length 0
    set hops 0.0
    set last {}
    foreach inst $order {
      lassign [$inst getLocation] x y
      if {[llength $last]} {
        set hops [expr {$hops + abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
      }
      set last [list $x $y]
      incr length
    }
    set dbu [$block getDbUnitsPerMicron]
    set summary [format "chain %d clock %s in %s out %s length %d inversions %d wire %.0f um" \
      $index $clock $in_name $out_name $length $length [expr {$hops / $dbu}]]
    utl::info FLW 950 "Scan $summary"
    puts $report $summary
    foreach inst $order {
      puts $report "  [$inst getName]"
    }
    incr index
  }
  close $report
}

# Halves a list of {x y item} across its wider side until each part holds at most limit items
proc scan_split {points limit} {
  if {[llength $points] <= $limit} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -real -index $index $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [scan_split [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [scan_split [lrange $sorted $half end] $limit]]
}

# Scan-enable distribution as a buffer tree built by location, ahead of timing repair. Repair
# after routing left 86 scan-enable pins over the slew limit in R11, since one net fanned out to
# every flop and clock gate.
proc build_scan_enable_tree {leaf_limit branch_limit leaf_buffer branch_buffer} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_port [$block findBTerm scan_en]
  set root_net [$enable_port getNet]
  set loads [$root_net getITerms]
  if {[llength $loads] == 1} {
    set load_inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$load_inst getMaster] getName]]} {
      set root_net [[lindex [scan_signal_iterms $load_inst OUTPUT] 0] getNet]
    }
  }

  set points {}
  foreach iterm [$root_net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend points [list $x $y $iterm]
  }
  if {[llength $points] <= $leaf_limit} {
    utl::info FLW 954 "Scan enable: [llength $points] loads need no tree"
    return
  }

  set level 0
  set limit $leaf_limit
  set master [$db findMaster $leaf_buffer]
  while {[llength $points] > $limit} {
    set next {}
    set count 0
    foreach group [scan_split $points $limit] {
      set name "scan_enable_tree_${level}_$count"
      set buffer [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block "${name}_out"]
      [lindex [scan_signal_iterms $buffer OUTPUT] 0] connect $net
      set sum_x 0.0
      set sum_y 0.0
      foreach point $group {
        set iterm [lindex $point 2]
        $iterm disconnect
        $iterm connect $net
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
      }
      set x [expr {round($sum_x / [llength $group])}]
      set y [expr {round($sum_y / [llength $group])}]
      scan_place $buffer [list $x $y]
      set input [lindex [scan_signal_iterms $buffer INPUT] 0]
      $input connect $root_net
      lappend next [list $x $y $input]
      incr count
    }
    utl::info FLW 955 "Scan enable: level $level has $count buffers"
    set points $next
    set limit $branch_limit
    set master [$db findMaster $branch_buffer]
    incr level
  }
}
