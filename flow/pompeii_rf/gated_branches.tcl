source $::env(RF_FLOW_COMMON)/macro_clocks.tcl

# GATED BRANCHES (a probe, not a stage of the flow)
# In T10 the tree builder treated the top's stage clock gates unevenly. It hung half of
# gen_broadcast[1]'s twelve result gates on leaf nets at 772 ps, whose branches, three buffer levels
# deep, reached their registers at 915 to 921 ps at SS, and fed the other half from a delay buffer at
# 590 ps, whose registers came at 726 to 729 ps. The late half missed hold from res_data and made
# the port registers' skew (120 ps against 62.5).
#
# balance_gated_branches moves each gate whose registers' mean late arrival lies more than
# tolerance_ps from the target to the net of the ungated tree whose arrival, plus the gate and its
# branch, brings them nearest to it, among the nets with a load within radius_um of the gate. Each
# pass moves every such gate and then measures them all; the next pass corrects each prediction by
# its error, a net takes at most three more gates a pass, and each gate ends on the best net it has
# seen. The moves interact through the loads that they add to the tree, so the result falls short
# of the tolerance (see the run record), and the flow does not call it.

# Registers below a gate's output, through buffers and inverters
proc gated_branch_registers {gate} {
  set registers {}
  set pending [list [[$gate findITerm GCLK] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match INV* $master]} {
        lappend pending [[macro_clock_output $inst] getNet]
      } elseif {[[$inst getMaster] isBlock]} {
        return {}
      } else {
        lappend registers $iterm
      }
    }
  }
  return $registers
}

proc gated_branch_mean {registers} {
  set sum 0.0
  foreach iterm $registers {
    set sum [expr {$sum + [macro_clock_arrival $iterm]}]
  }
  return [expr {$sum / [llength $registers]}]
}

# Arrival at the first input that a net drives
proc gated_net_arrival {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      return [macro_clock_arrival $iterm]
    }
  }
  return 1e9
}

proc gated_branch_near {net x y radius} {
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] ix iy
    if {abs($ix - $x) + abs($iy - $y) <= $radius} {
      return 1
    }
  }
  return 0
}

proc balance_gated_branches {tolerance_ps radius_um passes} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set radius [expr {round($radius_um * $dbu)}]
  estimate_parasitics -placement

  # Nets of the ungated tree, without the partitions' root chains
  set root_net [[$block findBTerm clk] getNet]
  set tree_nets [list $root_net]
  foreach buffer [macro_clock_tree_buffers $root_net] {
    if {[string match clkbuf_root_* [$buffer getName]]} continue
    lappend tree_nets [[macro_clock_output $buffer] getNet]
  }

  # Gates on the ungated tree whose branches end in registers, with the tree nets near each
  set gates {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set clock_pin [$inst findITerm CLK]
    set clock_net [$clock_pin getNet]
    if {$clock_net eq "NULL" || [lsearch -exact $tree_nets $clock_net] < 0} continue
    set registers [gated_branch_registers $inst]
    if {![llength $registers]} continue
    lassign [$inst getLocation] x y
    set near {}
    foreach net $tree_nets {
      if {$net ne $clock_net && [gated_branch_near $net $x $y $radius]} {
        lappend near $net
      }
    }
    set branch [gated_branch_mean $registers]
    set name [$inst getName]
    dict set gates $name [dict create pin $clock_pin registers $registers near $near \
      start $clock_net best $clock_net \
      depth [expr {$branch - [macro_clock_arrival $clock_pin]}] offset 0.0 tried {}]
  }

  # The target is the mean late arrival of the registers on the ungated tree and behind these
  # gates before any gate moves; it stays fixed while they move. (mean_clock_arrival takes each
  # register midway between its early and late arrival, so it is not comparable.)
  set all_registers {}
  foreach net $tree_nets {
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[[$iterm getMTerm] getIoType] eq "INPUT" && ([string match DFF* $master] || [string match SDF* $master])} {
        lappend all_registers $iterm
      }
    }
  }
  dict for {name gate} $gates {
    lappend all_registers {*}[dict get $gate registers]
  }
  set mean [gated_branch_mean $all_registers]
  dict for {name gate} $gates {
    set error [expr {[gated_branch_mean [dict get $gate registers]] - $mean}]
    dict set gates $name start_error $error
    dict set gates $name error $error
    dict set gates $name best_error [expr {abs($error)}]
  }
  utl::info FLW 84 [format "%d registers on the tree and behind %d gates, mean late arrival %.0f ps" \
    [llength $all_registers] [dict size $gates] $mean]

  # Each pass moves every gate still off by more than the tolerance to its best untried net, then
  # measures them all at once; the next pass corrects each gate's prediction by its error
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set arrivals [dict create]
    foreach net $tree_nets {
      dict set arrivals $net [gated_net_arrival $net]
    }
    set moves 0
    set added [dict create]
    dict for {name gate} $gates {
      if {abs([dict get $gate error]) <= $tolerance_ps} continue
      set pick ""
      set pick_error -1
      foreach net [dict get $gate near] {
        if {[lsearch -exact [dict get $gate tried] $net] >= 0} continue
        # A net takes at most three more gates a pass, so that the loads it gains stay small
        if {[dict exists $added $net] && [dict get $added $net] >= 3} continue
        set predicted [expr {[dict get $arrivals $net] + [dict get $gate depth] + [dict get $gate offset]}]
        if {$pick_error < 0 || abs($predicted - $mean) < $pick_error} {
          set pick $net
          set pick_error [expr {abs($predicted - $mean)}]
          set pick_predicted $predicted
        }
      }
      if {$pick eq "" || $pick_error >= [dict get $gate best_error]} continue
      set pin [dict get $gate pin]
      $pin disconnect
      $pin connect $pick
      dict incr added $pick
      dict set gates $name tried [concat [dict get $gate tried] [list $pick]]
      dict set gates $name predicted $pick_predicted
      dict set gates $name moved 1
      incr moves
    }
    if {!$moves} break
    estimate_parasitics -placement
    dict for {name gate} $gates {
      set error [expr {[gated_branch_mean [dict get $gate registers]] - $mean}]
      dict set gates $name error $error
      if {abs($error) < [dict get $gate best_error]} {
        dict set gates $name best_error [expr {abs($error)}]
        dict set gates $name best [[dict get $gate pin] getNet]
      }
      if {[dict exists $gate moved] && [dict get $gate moved]} {
        dict set gates $name offset [expr {[dict get $gate offset] + $error + $mean - [dict get $gate predicted]}]
        dict set gates $name moved 0
      }
    }
    utl::info FLW 82 "Gated branches, pass $pass: $moves gates moved"
  }

  # Each gate back on the best net that it has seen
  set moved 0
  set worst_before 0.0
  dict for {name gate} $gates {
    set pin [dict get $gate pin]
    if {[$pin getNet] ne [dict get $gate best]} {
      $pin disconnect
      $pin connect [dict get $gate best]
    }
    if {[dict get $gate best] ne [dict get $gate start]} {
      incr moved
    }
    set worst_before [expr {max($worst_before, abs([dict get $gate start_error]))}]
  }
  estimate_parasitics -placement
  set worst 0.0
  set worst_gate ""
  dict for {name gate} $gates {
    set error [expr {[gated_branch_mean [dict get $gate registers]] - $mean}]
    utl::info FLW 80 [format "%s: %d registers from %+.0f to %+.0f ps of the target, gate fed from %s" \
      $name [llength [dict get $gate registers]] [dict get $gate start_error] $error [[dict get $gate best] getName]]
    if {abs($error) > abs($worst)} {
      set worst $error
      set worst_gate $name
    }
  }
  set over_before 0
  set over_after 0
  dict for {name gate} $gates {
    if {abs([dict get $gate start_error]) > 30} { incr over_before }
    if {abs([gated_branch_mean [dict get $gate registers]] - $mean) > 30} { incr over_after }
  }
  utl::info FLW 85 "Gated branches more than 30 ps from the target: $over_before before, $over_after after"
  utl::info FLW 81 [format "%d of %d gated branches moved; worst branch mean %.0f ps from the target (%.0f ps) before, %+.0f ps after (%s); these registers now at %.0f ps" \
    $moved [dict size $gates] $worst_before $mean $worst $worst_gate [gated_branch_mean $all_registers]]
}
