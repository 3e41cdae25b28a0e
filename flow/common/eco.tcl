# ECO ON A ROUTED DATABASE
# Reads a routed database copied into this flow variant as 6_eco_in.odb and .sdc, with the base
# flow's extraction as 6_eco_in.spef when there is one and a fresh extraction when there is not,
# repairs timing with the extracted parasitics and writes 6_1_fill.odb and 6_1_fill.sdc (the
# input's constraints, unchanged) for the stock final report and GDS stages of the variant.
#
# RF_ECO_MODE selects the edits:
#   swap     (default) setup repair by threshold swaps only. In the kit's LEF, the three threshold
#            flavours of a cell differ only in their threshold-implant obstruction, so a swap leaves
#            every pin and wire where it was and the routed database needs no routing. The swaps
#            are found by the resizer and applied to a fresh copy of the routed database. The
#            script stops with an error if any edit is not such a swap or any signal net is left
#            without wires.
#   reroute  slew repair at the sign-off limit, setup at the slow corner and hold at the fast
#            corner with buffering, sizing and cloning, legalization of the new and resized cells,
#            and detailed routing. The detailed router then routes the whole design again (on the
#            partition its first pass took as long as a first route), so this mode is kept for
#            runs with the time for it.
#   hold     as reroute, with hold repair at the fast corner as its only edit.
#   design_hold  as reroute without the setup repair: slew and capacitance, then hold. For a
#            design whose setup misses need a change that an ECO cannot make.
#   repeat   one repeater on each net with a pin over RF_ECO_REPEAT_SLEW (see below), no other
#            edit; the new and changed nets are routed again as in reroute.
# The detailed router stops after the pass that DETAILED_ROUTE_END_ITERATION names, when the
# configuration sets it, as in the stock route stage.
# RF_ECO_SDC adds SDC files that steer the edits (see below), and RF_ECO_SWAPS lists threshold swaps
# made ahead of the resizer's in swap mode.
# RF_ECO_PROBE=1 stops after the edits and reports what they did, without routing or writing.
# RF_ECO_SETUP_MARGIN and RF_ECO_HOLD_MARGIN (ps) set the repair margins; RF_ECO_SETUP_PASSES,
# when given, bounds the setup repair's passes.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_in.odb 6_eco_in.sdc
set spef $::env(RESULTS_DIR)/6_eco_in.spef
if {![file exists $spef]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
}
# Sign-off's own extraction of a corner, copied in as 6_eco_in_slow.spef or 6_eco_in_fast.spef,
# takes the place of the one file for that corner
foreach corner {slow fast} {
  set corner_spef $::env(RESULTS_DIR)/6_eco_in_$corner.spef
  if {[file exists $corner_spef]} {
    read_spef -corner $corner $corner_spef
  } else {
    read_spef -corner $corner $spef
  }
}
# RF_ECO_SDC names further SDC files read on top of the input's, such as the case analysis of the
# functional mode that sign-off applies; they steer the edits only, and 6_1_fill.sdc stays the input's
if {[info exists ::env(RF_ECO_SDC)]} {
  foreach file $::env(RF_ECO_SDC) {
    read_sdc $file
  }
}
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(RF_FLOW_COMMON)/stage_report.tcl

proc eco_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set block [ord::get_db_block]
proc eco_report {tag} {
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  puts [format "ECO %-7s setup slow %8.1f ps TNS %10.1f ps, hold fast %7.1f ps TNS %9.1f ps, slew misses %d" \
    $tag \
    [expr {1e12 * [sta::worst_slack_scene $slow max]}] \
    [expr {1e12 * [sta::total_negative_slack_scene_cmd $slow max]}] \
    [expr {1e12 * [sta::worst_slack_scene $fast min]}] \
    [expr {1e12 * [sta::total_negative_slack_scene_cmd $fast min]}] \
    [sta::max_slew_violation_count]]
}

# The sign-off limit on slew is 0.32 ns on every pin; the repair aims 20 ps below it. No fanout
# limit: one of 32 was tried on the partition in a probe, buffered 241 nets, most of them on the
# bcast_in compare, and took setup from -36 to -392 ps.
set_max_transition 300 [current_design]
eco_report before

# STATE BEFORE THE EDITS
# Master and location of every instance, so that the changed ones can be found afterwards
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}

set mode [eco_env RF_ECO_MODE swap]
if {$mode eq "swap"} {
  set setup_args [list -setup -setup_margin [eco_env RF_ECO_SETUP_MARGIN 15] -repair_tns 100 \
    -sequence vt_swap -skip_last_gasp -verbose]
  if {[eco_env RF_ECO_SETUP_PASSES ""] ne ""} {
    lappend setup_args -max_passes $::env(RF_ECO_SETUP_PASSES)
  }
  # The resizer's edits notify the global router, which must be in incremental mode for them
  # (without it, a swap crashed in the router's callback), and in that mode the touched nets lose
  # their detailed wires (2,280 nets in R8). The swaps are therefore found here and then applied to
  # a fresh copy of the routed database, outside the router and the timer, where a swap keeps
  # every wire.
  global_route -start_incremental
  # RF_ECO_SWAPS lists threshold swaps (INSTANCE:MASTER) of cells that the resizer may not choose,
  # such as clock gates, made ahead of its own; the check below holds them to threshold swaps too.
  # An INSTANCE with a * or ? is a pattern (string match on the instance name, with ? standing for
  # the brackets of a bus index): every instance that it matches and whose master is MASTER's base cell in another flavour is swapped, and at least one
  # must match.
  # A listed instance that the flow holds from the repair (such as a lane buffer) is released for
  # its swap alone and held again after it.
  proc listed_swap {inst master} {
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    replace_cell [$inst getName] $master
    $inst setDoNotTouch $held
  }
  foreach swap [eco_env RF_ECO_SWAPS ""] {
    lassign [split $swap :] name master
    if {[string first * $name] < 0 && [string first ? $name] < 0} {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "ECO swap: RF_ECO_SWAPS names $name, which the design does not hold"
      }
      listed_swap $inst $master
      puts "ECO: $name swapped to $master as listed"
      continue
    }
    if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $master -> base]} {
      error "ECO swap: $master is not a cell of the kit's threshold flavours"
    }
    set matched 0
    foreach inst [$block getInsts] {
      set inst_name [string map {\\ {}} [$inst getName]]
      if {![string match $name $inst_name]} continue
      set old [[$inst getMaster] getName]
      if {$old eq $master || ![regexp "^${base}_ASAP7_75t_(L|R|SL)\$" $old]} continue
      listed_swap $inst $master
      incr matched
    }
    if {$matched == 0} {
      error "ECO swap: RF_ECO_SWAPS pattern $name matches no ${base} instance outside $master"
    }
    puts "ECO: $matched instances matching $name swapped to $master as listed"
  }
  # RF_ECO_FAST_PINS names pins (get_pins patterns) whose driving chain of buffers and inverters,
  # traced back from each pin to a port or to the first cell that is neither, goes to SLVT: paths
  # that the resizer's constraints leave alone, such as scan_en's in shift (the partition's ECO
  # holds scan_en low, the top's gives it the shift period). At least one pin must match, and each pin's chain
  # must reach a port. The resizer's hold buffers (hold*) on such a chain keep their flavour, since
  # they are there for the hold checks of the same net's other loads.
  set fast_pins [eco_env RF_ECO_FAST_PINS ""]
  if {$fast_pins ne ""} {
    set pins [get_pins -quiet $fast_pins]
    if {[llength $pins] == 0} {
      error "ECO swap: RF_ECO_FAST_PINS matches no pin"
    }
    source $::env(RF_FLOW_COMMON)/driver_chain.tcl
    set fast {}
    foreach pin $pins {
      lassign [driver_chain [sta::sta_to_db_pin $pin]] reached cells
      if {!$reached} {
        error "ECO swap: the driving chain of [get_full_name $pin] ends before a port"
      }
      foreach inst $cells {
        dict set fast [$inst getName] $inst
      }
    }
    set swapped 0
    dict for {name inst} $fast {
      set master [[$inst getMaster] getName]
      if {[string match hold* $name] || ![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base]} continue
      listed_swap $inst ${base}_ASAP7_75t_SL
      incr swapped
    }
    puts "ECO: [llength $pins] pins of RF_ECO_FAST_PINS, [dict size $fast] cells on their chains, $swapped to SLVT"
  }
  # RF_ECO_SLEW_SWAPS=1 first puts the driver of every net that misses the slew limit above in its
  # faster flavour (RVT to SLVT, LVT to SLVT), in up to three rounds; flip-flops and clock gates are
  # left alone
  if {[eco_env RF_ECO_SLEW_SWAPS 0]} {
    set slew_report $::env(REPORTS_DIR)/6_eco_slew.rpt
    for {set round 1} {$round <= 3} {incr round} {
      report_check_types -max_slew -violators > $slew_report
      set fh [open $slew_report]
      set pins {}
      while {[gets $fh line] >= 0} {
        if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
          lappend pins $name
        }
      }
      close $fh
      set swapped 0
      foreach name [lsort -unique $pins] {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} continue
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
          set inst [sta::sta_to_db_inst [$driver instance]]
          set master [[$inst getMaster] getName]
          if {[regexp {^(DFF|SDF|ICG)} $master] || [$inst isDoNotTouch]} continue
          if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base]} continue
          replace_cell [$inst getName] ${base}_ASAP7_75t_SL
          incr swapped
        }
      }
      puts "ECO: slew round $round, [llength [lsort -unique $pins]] pins over the limit, $swapped drivers to SLVT"
      if {$swapped == 0} break
    }
    eco_report slew
  }
  repair_timing {*}$setup_args
  eco_report swap
  # RF_ECO_POST_SWAPS names a file of INSTANCE:MASTER threshold swaps made after the resizer's
  # (flow/rf_cluster/post_swaps.tcl writes one from sign-off's timing of an earlier run of this ECO);
  # each instance must exist
  if {[eco_env RF_ECO_POST_SWAPS ""] ne ""} {
    set fh [open $::env(RF_ECO_POST_SWAPS)]
    set posted 0
    foreach line [split [read $fh] "\n"] {
      if {$line eq "" || [string index $line 0] eq "#"} continue
      set cut [string last : $line]
      set name [string range $line 0 [expr {$cut - 1}]]
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "ECO swap: $::env(RF_ECO_POST_SWAPS) names $name, which the design does not hold"
      }
      listed_swap $inst [string range $line [expr {$cut + 1}] end]
      incr posted
    }
    close $fh
    puts "ECO: $posted swaps of $::env(RF_ECO_POST_SWAPS) made after the resizer's"
    eco_report posted
  }
  # Every edit must be a threshold swap of a cell in place: same instances, same base cell,
  # same location and orientation
  set swaps 0
  set count 0
  foreach inst [$block getInsts] {
    incr count
    set name [$inst getName]
    if {![info exists before($name)]} {
      error "ECO swap: new instance $name ([[$inst getMaster] getName])"
    }
    lassign $before($name) old_master old_location
    set new_master [[$inst getMaster] getName]
    if {$old_location ne [$inst getLocation]} {
      error "ECO swap: $name moved"
    }
    if {$old_master ne $new_master} {
      set pattern {^(.*)_ASAP7_75t_(L|R|SL)$}
      if {![regexp $pattern $old_master -> old_base] || ![regexp $pattern $new_master -> new_base]
          || $old_base ne $new_base} {
        error "ECO swap: $name changed from $old_master to $new_master, not a threshold swap"
      }
      incr swaps
    }
  }
  if {$count != [array size before]} {
    error "ECO swap: [expr {[array size before] - $count}] instances removed"
  }
  puts "ECO: $swaps threshold swaps, no new, moved or resized instance, no net to reroute"
  if {[eco_env RF_ECO_PROBE 0]} {
    report_stage 6_eco_probe
    exit
  }
  set fresh [odb::dbDatabase_create]
  odb::read_db $fresh $::env(RESULTS_DIR)/6_eco_in.odb
  set fresh_block [[$fresh getChip] getBlock]
  set applied 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set new_master [[$inst getMaster] getName]
    if {[lindex $before($name) 0] eq $new_master} continue
    set target [$fresh_block findInst $name]
    set master [$fresh findMaster $new_master]
    if {$target eq "NULL" || $master eq "NULL"} {
      error "ECO swap: $name or $new_master missing from the fresh database"
    }
    set held [$target isDoNotTouch]
    $target setDoNotTouch 0
    $target swapMaster $master
    $target setDoNotTouch $held
    incr applied
  }
  set unwired 0
  set wired 0
  foreach net [$fresh_block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      incr unwired
    } else {
      incr wired
    }
  }
  if {$unwired} {
    error "ECO swap: $unwired signal nets without wires after the swaps"
  }
  puts "ECO: $applied swaps applied to the routed database, $wired signal nets keep their wires"
  odb::write_db $fresh $::env(RESULTS_DIR)/6_1_fill.odb
  file copy -force $::env(RESULTS_DIR)/6_eco_in.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
  exit
} elseif {$mode ni {reroute hold design_hold repeat}} {
  error "RF_ECO_MODE must be swap, reroute, hold, design_hold or repeat, not $mode"
}

remove_fillers
global_route -start_incremental

# REPEATERS ON LONG NETS (repeat mode)
# Every net with a pin over RF_ECO_REPEAT_SLEW (ps, at the slow corner with the parasitics read
# above) gets one buffer halfway along the line from its driver to the centre of its pins over that
# slew; the buffer drives those pins and every other load nearer to that centre than to the driver.
# The wire's resistance and capacitance are each about halved on both sides, so its RC delay and
# slew fall to about a quarter on each half: these nets are driven by strong buffers whose detailed
# routes run on the lower metals, where the slew comes from the wire and not from the driver. Nets
# driven by a port or a macro's pin are reported and left alone.
proc eco_pin_xy {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {$mode eq "repeat"} {
  set limit [eco_env RF_ECO_REPEAT_SLEW 300]
  set cell [eco_env RF_ECO_REPEAT_CELL BUFx12f_ASAP7_75t_SL]
  set slew_report $::env(REPORTS_DIR)/6_eco_repeat_slew.rpt
  set_max_transition $limit [current_design]
  report_check_types -max_slew -violators > $slew_report
  set far {}
  set fh [open $slew_report]
  while {[gets $fh line] >= 0} {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {$pin eq "" || [get_property $pin direction] ne "input"} continue
      dict set far [get_full_name [get_nets -of_objects $pin]] [sta::sta_to_db_pin $pin] 1
    }
  }
  close $fh
  set repeated 0
  dict for {net_name pins} $far {
    set net [sta::sta_to_db_net [get_nets $net_name]]
    set driver ""
    set fanout [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || [[[$driver getInst] getMaster] isBlock] || [llength [$net getBTerms]]} {
      puts "ECO repeat: $net_name is driven by a port or a macro pin, left alone"
      continue
    }
    lassign [eco_pin_xy $driver] dx dy
    set cx 0
    set cy 0
    foreach iterm [dict keys $pins] {
      lassign [eco_pin_xy $iterm] x y
      set cx [expr {$cx + $x}]
      set cy [expr {$cy + $y}]
    }
    set cx [expr {$cx / [dict size $pins]}]
    set cy [expr {$cy / [dict size $pins]}]
    set loads {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver} continue
      lassign [eco_pin_xy $iterm] x y
      if {[dict exists $pins $iterm]
          || abs($x - $cx) + abs($y - $cy) < abs($x - $dx) + abs($y - $dy)} {
        lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    set mx [expr {($dx + $cx) / 2.0 / [$block getDbUnitsPerMicron]}]
    set my [expr {($dy + $cy) / 2.0 / [$block getDbUnitsPerMicron]}]
    incr repeated
    insert_buffer -buffer_cell $cell -net [get_nets $net_name] -load_pins $loads \
      -location [list $mx $my] -buffer_name eco_repeat_$repeated -net_name eco_repeat_net_$repeated
    puts [format "ECO repeat: %s, %d of %d loads (%d over %d ps) behind eco_repeat_%d at (%.1f, %.1f) um" \
      $net_name [llength $loads] $fanout [dict size $pins] $limit \
      $repeated $mx $my]
  }
  set_max_transition 300 [current_design]
  puts "ECO repeat: $repeated repeaters on [dict size $far] nets with pins over $limit ps"
  eco_report repeat
}

# Electrical repair first, then setup with a margin for the extraction difference to sign-off,
# then hold on the fast corner
if {$mode in {reroute design_hold}} {
  repair_design -slew_margin 5 -cap_margin 5 -verbose
  eco_report design
}
if {$mode eq "reroute"} {
  set setup_args [list -setup -setup_margin [eco_env RF_ECO_SETUP_MARGIN 15] -repair_tns 100 -verbose]
  if {[eco_env RF_ECO_SETUP_PASSES ""] ne ""} {
    lappend setup_args -max_passes $::env(RF_ECO_SETUP_PASSES)
  }
  repair_timing {*}$setup_args
  eco_report setup
}
if {$mode ne "repeat"} {
  repair_timing -hold -hold_margin [eco_env RF_ECO_HOLD_MARGIN 8] -verbose
  eco_report hold
}

# LEGALIZE ONLY WHAT CHANGED
# Unchanged cells are locked while the detailed placer runs, so that only new and resized cells move
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)] || [lindex $before($name) 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins changed master or moved lose their wires and are routed again
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName]
      && [lindex $before($name) 1] ne [$inst getLocation]} {
    lappend changed $inst
    incr moved
  }
}
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
puts "ECO: [llength $changed] new, resized or moved instances ($moved moved), [dict size $nets] nets to reroute"
if {[eco_env RF_ECO_PROBE 0]} {
  report_stage 6_eco_probe
  exit
}
# The nets of the instances that abut a changed one in its row (within RF_ECO_HALO um, default 1)
# are routed again too: on T21's first try the detailed router stopped 17 minutes in with DRT-1231
# (a pin without an access point) at an unchanged flip-flop, as the sign-off command's help on closing (its ECO
# section) says it can, and its cure there is to route that pin's nets again.
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round([eco_env RF_ECO_HALO 1] * $dbu)}]
proc eco_neighbours {block inst halo} {
  set box [$inst getBBox]
  set found {}
  foreach other [$block getInsts] {
    if {$other eq $inst || [[$other getMaster] isBlock]} continue
    set obox [$other getBBox]
    if {[$obox yMin] >= [$box yMax] || [$obox yMax] <= [$box yMin]} continue
    if {[$obox xMin] > [$box xMax] + $halo || [$obox xMax] < [$box xMin] - $halo} continue
    lappend found $other
  }
  return $found
}
proc eco_add_nets {nets_name inst} {
  upvar $nets_name nets
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
# Rows are found by a sweep over the instances sorted by their lower edge, not by a search per
# changed instance
set by_row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  dict lappend by_row [[$inst getBBox] yMin] $inst
}
set neighbours 0
foreach inst $changed {
  set box [$inst getBBox]
  if {![dict exists $by_row [$box yMin]]} continue
  foreach other [dict get $by_row [$box yMin]] {
    if {$other eq $inst} continue
    set obox [$other getBBox]
    if {[$obox xMin] > [$box xMax] + $halo || [$obox xMax] < [$box xMin] - $halo} continue
    eco_add_nets nets $other
    incr neighbours
  }
}
puts "ECO: [dict size $nets] nets to route again with those of $neighbours abutting instances"
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
# With ENABLE_RESISTANCE_AWARE = 1 the global route weighs layer resistance, and so does this route
global_route -end_incremental {*}[expr {[eco_env ENABLE_RESISTANCE_AWARE 0] == 1 ? "-resistance_aware" : ""}]
# RF_ECO_ROUTE_ALL=1 takes the wires of every signal net, so that the detailed router starts from the
# global routes alone, as in the route stage, and not from the kept wires. On the top, the router
# stopped with DRT-1231 at the same unchanged scan pin (u_arbiter lane 8, queue entry 3, request
# bit 9, SE) in T21's reroute ECO and in T22's first repeater ECO, whatever the edits were, while
# the route stage had routed that pin. The same help gives the whole route from the guides as the
# other way past it.
if {[eco_env RF_ECO_ROUTE_ALL 0]} {
  set stripped 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr stripped
    }
  }
  puts "ECO: every signal net's wires taken ($stripped nets); the detailed router routes all from the global routes"
}
orfs_write_db $::env(RESULTS_DIR)/6_eco_unrouted.odb

# The routing layers and the global router's adjustments are those the database carries from the
# floorplan and global routing stages
set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_route_drc.rpt -verbose 1]
if {[eco_env DETAILED_ROUTE_END_ITERATION ""] ne ""} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
# Should the router still stop on a pin without an access point, the nets of that pin's instance
# and of its row neighbours lose their wires and the route starts again, up to RF_ECO_ROUTE_TRIES
# times. The pin is read from the run's log, where the router names it.
set tries [eco_env RF_ECO_ROUTE_TRIES 4]
for {set try 1} {1} {incr try} {
  if {![catch {detailed_route {*}$route_args} message]} break
  if {$try >= $tries || ![string match *DRT-1231* $message]} {
    error $message
  }
  flush stdout
  after 2000
  set log [open $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log]
  set pin ""
  foreach line [split [read $log] "\n"] {
    regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin
  }
  close $log
  set cut [string last / $pin]
  set inst [$block findInst [string map {\\ {}} [string range $pin 0 [expr {$cut - 1}]]]]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
  }
  if {$pin eq "" || $inst eq "NULL"} {
    error "ECO: the router stopped on a pin without an access point, but the log names no instance ($pin)"
  }
  set extra {}
  eco_add_nets extra $inst
  foreach other [eco_neighbours $block $inst $halo] {
    eco_add_nets extra $other
  }
  dict for {name net} $extra {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO: route try $try stopped at $pin; [dict size $extra] nets of its instance and neighbours lose their wires"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
if {![design_is_routed]} {
  error "ECO: the design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_eco_in.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
