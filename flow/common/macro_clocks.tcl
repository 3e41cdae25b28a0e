# MACRO CLOCK PINS
# The tree builder gives macros a tree of their own, which arrives well before the flops' tree. Their
# clock pins leave the clock net for clock tree synthesis and join the ungated tree afterwards, each
# macro on a buffer of its own. The buffer hangs on the tree net whose arrival, plus the buffer's
# delay, comes nearest to the registers' mean arrival.

proc detach_macro_clocks {pin_names} {
  set ::macro_clock_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin_name $pin_names {
      set iterm [$inst findITerm $pin_name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::error FLW 960 "Macro [$inst getName] has no connected pin $pin_name"
      }
      lappend ::macro_clock_pins [list [$inst getName] $pin_name [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
  if {[llength $::macro_clock_pins] == 0} {
    utl::error FLW 961 "No macro clock pins found"
  }
  utl::info FLW 962 "Detached [llength $::macro_clock_pins] macro clock pins for clock tree synthesis"
}

proc macro_clock_is_buffer {inst} {
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1 && [string match BUF* [[$inst getMaster] getName]]}]
}

proc macro_clock_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

proc macro_clock_input {inst} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
      return $iterm
    }
  }
  return NULL
}

# Buffers of the ungated tree below the root net. Gated nets are never followed, because the macros
# must see every edge.
proc macro_clock_tree_buffers {root_net} {
  set buffers {}
  set pending [list $root_net]
  set seen [dict create]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {![macro_clock_is_buffer $inst]} continue
      set output_net [[macro_clock_output $inst] getNet]
      if {$output_net eq "NULL"} continue
      lappend buffers $inst
      lappend pending $output_net
    }
  }
  return $buffers
}

# Late arrival of a rising clock edge at a pin, in ps
proc macro_clock_arrival {iterm} {
  sta::worst_slack_cmd max
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    utl::error FLW 966 "No clock arrives at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [expr {1e12 * [$path arrival]}]
}

proc attach_macro_clocks {buffer_name gap_um reach_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set gap [expr {round($gap_um * $dbu)}]
  set reach [expr {round($reach_um * $dbu)}]
  set buffer_master [[ord::get_db] findMaster $buffer_name]
  if {$buffer_master eq "NULL"} {
    utl::error FLW 967 "Macro clock buffer $buffer_name is not in the library"
  }

  # Mean late arrival at the flops, clock gates and macros aside
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set sum 0.0
  set count 0
  foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} continue
    set sum [expr {$sum + [macro_clock_arrival $clock_pin]}]
    incr count
  }
  set mean [expr {$sum / $count}]

  set by_macro [dict create]
  foreach entry $::macro_clock_pins {
    lassign $entry inst_name pin_name net_name
    dict lappend by_macro $inst_name [list $pin_name $net_name]
  }

  dict for {inst_name pins} $by_macro {
    set macro [$block findInst $inst_name]
    set root_net [$block findNet [lindex $pins 0 1]]
    if {$root_net eq "NULL"} {
      utl::error FLW 963 "Clock net [lindex $pins 0 1] of $inst_name is gone after the tree"
    }

    # Just outside the keep-out on the macro's pin edge
    set first_pin [$macro findITerm [lindex $pins 0 0]]
    set pin_box [$first_pin getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set macro_box [$macro getBBox]
    if {$pin_x > ([$macro_box xMin] + [$macro_box xMax]) / 2} {
      set spot_x [expr {[$macro_box xMax] + $gap}]
    } else {
      set spot_x [expr {[$macro_box xMin] - $gap - [$buffer_master getWidth]}]
    }

    set candidates {}
    foreach tree_buffer [macro_clock_tree_buffers $root_net] {
      lassign [$tree_buffer getLocation] x y
      set distance [expr {abs($x - $spot_x) + abs($y - $pin_y)}]
      if {$distance <= $reach} {
        lappend candidates [list $distance $tree_buffer]
      }
    }
    # R10's tree left no buffer within reach of one macro: the nearest five then serve, and the
    # measured arrival below judges them like any other
    if {[llength $candidates] == 0} {
      set all {}
      foreach tree_buffer [macro_clock_tree_buffers $root_net] {
        lassign [$tree_buffer getLocation] x y
        lappend all [list [expr {abs($x - $spot_x) + abs($y - $pin_y)}] $tree_buffer]
      }
      if {[llength $all] == 0} {
        utl::error FLW 964 "The [$root_net getName] tree has no buffer for $inst_name"
      }
      set candidates [lrange [lsort -integer -index 0 $all] 0 4]
      utl::warn FLW 968 [format "No buffer of the %s tree lies within %.0f um of %s; the nearest lies %.1f um away" \
        [$root_net getName] $reach_um $inst_name [expr {[lindex $candidates 0 0] / double($dbu)}]]
    }
    set candidates [lsort -integer -index 0 $candidates]

    set name [string map {. _ / _} $inst_name]
    set buffer [odb::dbInst_create $block $buffer_master "clkbuf_macro_$name"]
    $buffer setLocation $spot_x $pin_y
    $buffer setPlacementStatus PLACED
    set clock_net [odb::dbNet_create $block "clknet_macro_$name"]
    $clock_net setSigType CLOCK
    [macro_clock_output $buffer] connect $clock_net
    foreach pin $pins {
      [$macro findITerm [lindex $pin 0]] connect $clock_net
    }

    # The buffer's own delay, measured on the nearest tree net
    set input [macro_clock_input $buffer]
    $input connect [[macro_clock_output [lindex $candidates 0 1]] getNet]
    estimate_parasitics -placement
    set delay [expr {[macro_clock_arrival $first_pin] - [macro_clock_arrival $input]}]

    set best {}
    set best_error -1
    foreach candidate $candidates {
      set tree_buffer [lindex $candidate 1]
      set error [expr {abs([macro_clock_arrival [macro_clock_output $tree_buffer]] + $delay - $mean)}]
      if {$best_error < 0 || $error < $best_error} {
        set best $tree_buffer
        set best_error $error
      }
    }
    $input disconnect
    $input connect [[macro_clock_output $best] getNet]
    estimate_parasitics -placement
    utl::info FLW 965 [format "%s clocked at %.0f ps from %s, against the registers' mean of %.0f ps" \
      $inst_name [macro_clock_arrival $first_pin] [$best getName] $mean]
  }
}
