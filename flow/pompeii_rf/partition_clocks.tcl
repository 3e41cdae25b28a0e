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

# COMMON TRUNK
# The six root gates hang on one hub buffer in the band, above the middle of the partitions' clock
# pins, and each gets a buffered branch of its own from the hub through the channels to its pin
# (about 260 um to each south pin, at most 130 um to each north one). The clock port's wire to the
# hub and every delay ahead of the hub are common to any two partitions, so path pessimism removal
# takes the derate off them, and a path from one partition to another (stall) sees the derate on
# the two branches alone.
#
# The shorter branches get delay buffers at the hub until every clock pin lies within tolerance_ps
# of the latest. Delay buffers then go between the clock port's net and the hub until the
# partitions' registers (clock pin plus the partition's latency) reach the top's registers' mean;
# where they are later than that mean already, the top's tree moves behind delay buffers at its
# root instead.
proc trunk_partition_clocks {latency_file buffer_cell spacing_um delay_cell gap_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set file [open $latency_file]
  set latency [string trim [read $file]]
  close $file
  if {![string is double -strict $latency]} {
    utl::error FLW 52 "$latency_file holds no latency"
  }
  set tolerance_ps 8.0
  set most_delays 16

  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set root_net [[$block findBTerm clk] getNet]
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend partitions $inst
    }
  }
  if {[llength $partitions] != 6} {
    utl::error FLW 59 "[llength $partitions] partitions, not 6"
  }
  set tree_loads {}
  foreach iterm [$root_net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      lappend tree_loads $iterm
    }
  }

  # The mean counts the top's registers only, with every gate off its leaf net
  set gates [dict create]
  foreach partition $partitions {
    set gate_pin [[partition_root_gate $partition] findITerm CLK]
    dict set gates [$partition getName] $gate_pin
    $gate_pin disconnect
  }
  estimate_parasitics -placement
  set mean [mean_clock_arrival clk slow]

  # HUB
  set pins_x {}
  set pins_y {}
  foreach partition $partitions {
    lassign [iterm_centre [$partition findITerm clk]] x y
    lappend pins_x $x
    lappend pins_y $y
  }
  set hub_x [expr {([tcl::mathfunc::min {*}$pins_x] + [tcl::mathfunc::max {*}$pins_x]) / 2 / double($dbu)}]
  set hub_y [expr {[tcl::mathfunc::max {*}$pins_y] / double($dbu) + $gap_um}]
  set pins {}
  dict for {name gate_pin} $gates {
    $gate_pin connect $root_net
    lappend pins [get_pins "[[$gate_pin getInst] getName]/CLK"]
  }
  estimate_parasitics -placement
  insert_buffer -buffer_cell $buffer_cell -load_pins $pins -location [list $hub_x $hub_y] \
    -buffer_name clkbuf_root_hub -net_name clknet_root_hub
  set hub [[[dict get $gates [lindex [dict keys $gates] 0]] getNet] getITerms]
  set hub_buffer ""
  foreach iterm $hub {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      set hub_buffer [$iterm getInst]
    }
  }
  if {$hub_buffer eq "" || [[$hub_buffer getMaster] getName] ne $buffer_cell} {
    utl::error FLW 60 "insert_buffer put no $buffer_cell hub ahead of the root gates"
  }
  [[macro_clock_output $hub_buffer] getNet] setSigType CLOCK

  # BRANCHES
  set heads [dict create]
  dict for {name gate_pin} $gates {
    set prefix clkbuf_root_[string map {. _ / _ [ _ ] _} $name]
    dict set heads $name [buffer_clock_wire $gate_pin $buffer_cell $spacing_um $prefix]
  }
  estimate_parasitics -placement
  set arrivals [dict create]
  foreach partition $partitions {
    dict set arrivals [$partition getName] [macro_clock_arrival [$partition findITerm clk]]
  }
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]

  # Delay buffers at the hub on the shorter branches, while one more brings the pin nearer the latest
  foreach partition $partitions {
    set name [$partition getName]
    set count 0
    while {$latest - [dict get $arrivals $name] > $tolerance_ps} {
      if {$count == $most_delays} {
        utl::error FLW 61 [format "%s: %d delay buffers leave its clock pin %.0f ps before the latest" \
          $name $count [expr {$latest - [dict get $arrivals $name]}]]
      }
      incr count
      set head [dict get $heads $name]
      set before [dict get $arrivals $name]
      set prefix clkbuf_root_delay_[string map {. _ / _ [ _ ] _} $name]
      insert_buffer -buffer_cell $delay_cell \
        -load_pins [get_pins "[[$head getInst] getName]/[[$head getMTerm] getName]"] \
        -location [list $hub_x $hub_y] -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count
      set buffer ""
      foreach iterm [[$head getNet] getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
          set buffer [$iterm getInst]
        }
      }
      if {$buffer eq "" || [[$buffer getMaster] getName] ne $delay_cell} {
        utl::error FLW 62 "insert_buffer put no $delay_cell on the branch of $name"
      }
      [[macro_clock_output $buffer] getNet] setSigType CLOCK
      estimate_parasitics -placement
      set after [macro_clock_arrival [$partition findITerm clk]]
      if {$after - $latest > $latest - $before} {
        # One buffer too many: it goes again
        remove_clock_chain $head $prefix
        estimate_parasitics -placement
        break
      }
      dict set heads $name [macro_clock_input $buffer]
      dict set arrivals $name $after
    }
  }
  estimate_parasitics -placement
  foreach partition $partitions {
    dict set arrivals [$partition getName] [macro_clock_arrival [$partition findITerm clk]]
  }
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]

  # TRUNK DELAY
  set hub_input [macro_clock_input $hub_buffer]
  set count 0
  while {$mean - ($latest + $latency) > $tolerance_ps} {
    if {$count == $most_delays} {
      utl::error FLW 63 [format "%d delay buffers ahead of the hub leave the partitions' registers %.0f ps before the top's mean" \
        $count [expr {$mean - $latest - $latency}]]
    }
    incr count
    insert_buffer -buffer_cell $delay_cell -load_pins [get_pins "[$hub_buffer getName]/[[$hub_input getMTerm] getName]"] \
      -location [list $hub_x $hub_y] -buffer_name clkbuf_root_trunk_$count -net_name clknet_root_trunk_$count
    set buffer ""
    foreach iterm [[$hub_input getNet] getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq "" || [[$buffer getMaster] getName] ne $delay_cell} {
      utl::error FLW 64 "insert_buffer put no $delay_cell ahead of the hub"
    }
    [[macro_clock_output $buffer] getNet] setSigType CLOCK
    set hub_input [macro_clock_input $buffer]
    set hub_buffer $buffer
    estimate_parasitics -placement
    set before $latest
    foreach partition $partitions {
      dict set arrivals [$partition getName] [macro_clock_arrival [$partition findITerm clk]]
    }
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    set mean [mean_clock_arrival clk slow]
  }
  utl::info FLW 65 [format "%d delay buffers ahead of the hub at (%.1f, %.1f) um" $count $hub_x $hub_y]

  # Where the partitions are later than the top's mean, the top's tree goes behind delay buffers
  set count 0
  while {$latest + $latency - $mean > $tolerance_ps} {
    incr count
    if {$count > $most_delays} {
      utl::error FLW 56 "$most_delays delay buffers at the tree's root leave the top's mean [expr {$latest + $latency - $mean}] ps early"
    }
    set pins {}
    foreach iterm $tree_loads {
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    lassign [iterm_centre [lindex $tree_loads 0]] x y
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
  utl::info FLW 58 [format "%d delay buffers at the top tree's root" $count]

  estimate_parasitics -placement
  set mean [mean_clock_arrival clk slow]
  foreach partition $partitions {
    set after [macro_clock_arrival [$partition findITerm clk]]
    utl::info FLW 53 [format "%s: clock pin at %.0f ps, registers at %.0f ps against the top's mean of %.0f ps" \
      [$partition getName] $after [expr {$after + $latency}] $mean]
  }
}
