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

# Arrival at the first load of a net
proc net_load_arrival {net} {
  set load [lindex [$net getITerms] 0]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      set load $iterm
      break
    }
  }
  return [macro_clock_arrival $load]
}

# Each root gate sits at its partition's clock pin, so the wire from the tree to the gate is long
# for most partitions. First each gate is fed from the clock port's net over buffered wire, which
# gives the earliest its partition's registers can be and the delay of that wire per micrometre.
# A pass then picks the tree net whose arrival, plus the buffered wire from its driver at that rate,
# the gate and an offset, brings the partition's registers nearest to the top's mean, buffers the
# wire and measures; the next pass corrects the offset by the error and tries another net. The
# best net found is kept.
#
# Where a partition cannot be early enough even from the clock port, the top's tree first moves
# behind delay buffers at its root until every partition can reach the mean with margin_ps to
# spare.
proc balance_partition_clocks {latency_file buffer_cell spacing_um delay_cell margin_ps} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set file [open $latency_file]
  set latency [string trim [read $file]]
  close $file
  if {![string is double -strict $latency]} {
    utl::error FLW 52 "$latency_file holds no latency"
  }
  set tolerance_ps 10.0
  set passes 5
  set sources [dict create]

  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set mean [mean_clock_arrival clk slow]
  set root_net [[$block findBTerm clk] getNet]
  set boxes [root_gate_geometry]

  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend partitions $inst
    }
  }

  # EARLIEST REGISTERS: each gate fed from the clock port's net over buffered wire
  set tree_loads {}
  foreach iterm [$root_net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      lappend tree_loads $iterm
    }
  }
  # Each gate leaves its leaf net and stays unconnected while it is not being measured: a gate
  # left on the port's net with its long wire slowed the whole tree by about 80 ps in the first
  # T10 attempt, so the partitions balanced against that slow tree came out early. The mean
  # counts the top's registers only.
  set gates [dict create]
  foreach partition $partitions {
    set gate_pin [[partition_root_gate $partition] findITerm CLK]
    dict set gates [$partition getName] $gate_pin
    $gate_pin disconnect
  }
  set late -1e9
  set rate [dict create]
  set gate_delays [dict create]
  foreach partition $partitions {
    set gate_pin [dict get $gates [$partition getName]]
    set prefix clkbuf_root_[string map {. _ / _ [ _ ] _} [$partition getName]]
    $gate_pin connect $root_net
    buffer_clock_wire $gate_pin $buffer_cell $spacing_um $prefix
    estimate_parasitics -placement
    set earliest [expr {[macro_clock_arrival [$partition findITerm clk]] + $latency}]
    set length [clock_wire_length $root_net $gate_pin $boxes]
    set wire [expr {[macro_clock_arrival $gate_pin] - [net_load_arrival $root_net]}]
    dict set rate [$partition getName] [expr {$length > 1.0 ? $wire / $length : 0.45}]
    dict set gate_delays [$partition getName] [expr {[macro_clock_arrival [$partition findITerm clk]] - [macro_clock_arrival $gate_pin]}]
    utl::info FLW 55 [format "%s: registers at %.0f ps at the earliest, the top's mean at %.0f ps; %.0f ps over %.0f um of buffered wire" \
      [$partition getName] $earliest $mean $wire $length]
    set late [expr {max($late, $earliest - $mean)}]
    remove_clock_chain $gate_pin $prefix
    $gate_pin disconnect
  }
  estimate_parasitics -placement
  set mean [mean_clock_arrival clk slow]

  # DELAY AT THE TREE'S ROOT
  set count 0
  set start_mean $mean
  while {$mean - $start_mean < $late + $margin_ps} {
    incr count
    if {$count > 12} {
      utl::error FLW 56 "12 delay buffers at the tree's root gave [expr {$mean - $start_mean}] ps, not [expr {$late + $margin_ps}]"
    }
    set pins {}
    foreach iterm $tree_loads {
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    lassign [iterm_centre [lindex $tree_loads 0]] x y
    estimate_parasitics -placement
    insert_buffer -buffer_cell $delay_cell -load_pins $pins \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clkbuf_root_delay_$count -net_name clknet_root_delay_$count
    set buffer ""
    foreach iterm [[[lindex $tree_loads 0] getNet] getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq "" || [[$buffer getMaster] getName] ne $delay_cell} {
      utl::error FLW 57 "insert_buffer put no $delay_cell ahead of the tree"
    }
    [[macro_clock_output $buffer] getNet] setSigType CLOCK
    set tree_loads [list [macro_clock_input $buffer]]
    estimate_parasitics -placement
    set mean [mean_clock_arrival clk slow]
  }
  utl::info FLW 58 [format "%d delay buffers at the tree's root: the top's mean from %.0f to %.0f ps; the latest partition could be %.0f ps from the mean at the earliest" \
    $count $start_mean $mean $late]

  # Nets of the ungated tree and their arrival
  set tree_nets [list $root_net]
  foreach tree_buffer [macro_clock_tree_buffers $root_net] {
    lappend tree_nets [[macro_clock_output $tree_buffer] getNet]
  }
  set arrivals {}
  foreach net $tree_nets {
    lappend arrivals [net_load_arrival $net]
  }

  foreach partition $partitions {
    set clock_pin [$partition findITerm clk]
    set gate_pin [dict get $gates [$partition getName]]
    set prefix clkbuf_root_[string map {. _ / _ [ _ ] _} [$partition getName]]
    set ps_per_um [dict get $rate [$partition getName]]
    set gate_delay [dict get $gate_delays [$partition getName]]
    set target [expr {$mean - $latency}]
    set lengths {}
    foreach net $tree_nets {
      lappend lengths [clock_wire_length $net $gate_pin $boxes]
    }
    set offset 0.0
    set tried {}
    set best_net ""
    set best_error -1
    for {set pass 1} {$pass <= $passes} {incr pass} {
      set pick ""
      set pick_error -1
      foreach net $tree_nets arrival $arrivals length $lengths {
        if {[lsearch -exact $tried $net] >= 0} continue
        set predicted [expr {$arrival + $ps_per_um * $length + $gate_delay + $offset}]
        set error [expr {abs($predicted - $target)}]
        if {$pick_error < 0 || $error < $pick_error} {
          set pick $net
          set pick_error $error
          set pick_predicted $predicted
        }
      }
      if {$pick eq ""} break
      lappend tried $pick
      remove_clock_chain $gate_pin $prefix
      if {[$gate_pin getNet] ne "NULL"} {
        $gate_pin disconnect
      }
      $gate_pin connect $pick
      buffer_clock_wire $gate_pin $buffer_cell $spacing_um $prefix
      estimate_parasitics -placement
      set after [macro_clock_arrival $clock_pin]
      utl::info FLW 54 [format "%s pass %d: clock pin at %.0f ps, predicted %.0f, wanted %.0f, from %s" \
        [$partition getName] $pass $after $pick_predicted $target [$pick getName]]
      if {$best_error < 0 || abs($after - $target) < $best_error} {
        set best_net $pick
        set best_error [expr {abs($after - $target)}]
      }
      if {abs($after - $target) <= $tolerance_ps} {
        break
      }
      set offset [expr {$offset + $after - $pick_predicted}]
    }
    if {$best_net ne $pick} {
      remove_clock_chain $gate_pin $prefix
      $gate_pin disconnect
      $gate_pin connect $best_net
      buffer_clock_wire $gate_pin $buffer_cell $spacing_um $prefix
      estimate_parasitics -placement
    }
    dict set sources [$partition getName] [$best_net getName]
  }

  # Final alignment, with every gate in place
  estimate_parasitics -placement
  set mean [mean_clock_arrival clk slow]
  foreach partition $partitions {
    set after [macro_clock_arrival [$partition findITerm clk]]
    utl::info FLW 53 [format "%s: clock pin at %.0f ps, registers at %.0f ps against the top's mean of %.0f ps, gate fed from %s" \
      [$partition getName] $after [expr {$after + $latency}] $mean [dict get $sources [$partition getName]]]
  }
}
