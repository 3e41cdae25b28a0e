source $::env(RF_FLOW_COMMON)/macro_clocks.tcl

# PARTITION CLOCKS
# A partition's registers sit its own tree's latency behind its clock pin, which the tree builder
# takes for an ordinary sink. Each root gate of the interlock therefore moves from its leaf net to the
# net of the ungated tree whose arrival, plus the gate and its branch, brings the partition's
# registers nearest to the mean of the top's registers. Below the root nothing is earlier.
proc partition_root_gate {partition} {
  set net [[$partition findITerm clk] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      utl::error FLW 50 "The clock pin of [$partition getName] has no driver"
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return $driver
    }
    if {![macro_clock_is_buffer $driver]} {
      utl::error FLW 51 "[$driver getName] drives the clock of [$partition getName] and is no buffer or clock gate"
    }
    set net [[macro_clock_input $driver] getNet]
  }
}

proc balance_partition_clocks {latency_file} {
  set block [ord::get_db_block]
  set file [open $latency_file]
  set latency [string trim [read $file]]
  close $file
  if {![string is double -strict $latency]} {
    utl::error FLW 52 "$latency_file holds no latency"
  }

  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set mean [mean_clock_arrival clk slow]
  set root_net [[$block findBTerm clk] getNet]

  # Nets of the ungated tree and their arrival
  set tree_nets [list $root_net]
  foreach tree_buffer [macro_clock_tree_buffers $root_net] {
    lappend tree_nets [[macro_clock_output $tree_buffer] getNet]
  }

  foreach partition [$block getInsts] {
    if {![[$partition getMaster] isBlock]} continue
    set clock_pin [$partition findITerm clk]
    set gate [partition_root_gate $partition]
    set gate_pin [$gate findITerm CLK]
    set before [macro_clock_arrival $clock_pin]
    set branch [expr {$before - [macro_clock_arrival $gate_pin]}]
    set target [expr {$mean - $latency - $branch}]

    set best ""
    set best_error -1
    foreach net $tree_nets {
      set load [lindex [$net getITerms] 0]
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
          set load $iterm
          break
        }
      }
      set error [expr {abs([macro_clock_arrival $load] - $target)}]
      if {$best_error < 0 || $error < $best_error} {
        set best $net
        set best_error $error
      }
    }
    $gate_pin disconnect
    $gate_pin connect $best
    estimate_parasitics -placement
    set after [macro_clock_arrival $clock_pin]
    utl::info FLW 53 [format "%s: clock pin at %.0f ps (was %.0f), registers at %.0f ps against the top's mean of %.0f ps, gate on %s" \
      [$partition getName] $after $before [expr {$after + $latency}] $mean [$best getName]]
  }
}
