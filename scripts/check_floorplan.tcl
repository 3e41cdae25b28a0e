set failures {}
proc fail {message} {
  global failures
  lappend failures $message
}

foreach name {RF_CHECK_DESIGN RF_CHECK_STAGE MAX_ROUTING_LAYER MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y DONT_USE_CELLS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL setting $name is missing"
    exit 1
  }
}
set design $::env(RF_CHECK_DESIGN)
set stage $::env(RF_CHECK_STAGE)

# DESIGN
if {[file extension $design] eq ".def"} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $design
} else {
  read_db $design
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# ROUTING LAYERS
# Partitions route to M6, and the top keeps M7 for its own signals
if {$::env(MAX_ROUTING_LAYER) ne "M6"} {
  fail "layers: MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), the partition routes to M6"
}
set top_level [[$tech findLayer M6] getRoutingLevel]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top_level} {
        fail "layers: supply wire of [$net getName] on [[$box getTechLayer] getName]"
        break
      }
    }
  }
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set m6_pins 0
  if {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] eq "M6"} {
            incr m6_pins
          }
        }
      }
    }
  }
  if {$m6_pins == 0} {
    fail "layers: $net_name has no M6 block pins for the top"
  }
}

# UTILIZATION
# The partition is sized for 50% at the floorplan, before buffering and repair
set cell_area 0
foreach inst $cells {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE"} {
    incr cell_area [expr {[$master getWidth] * [$master getHeight]}]
  }
}
set macro_area 0
foreach inst $macros {
  set master [$inst getMaster]
  incr macro_area [expr {[$master getWidth] * [$master getHeight]}]
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "utilization %.1f %% (cells %.0f um2, macros %.0f um2, core %.1f x %.1f um)" \
  $utilization [expr {$cell_area / double($dbu * $dbu)}] [expr {$macro_area / double($dbu * $dbu)}] \
  [um [$core dx]] [um [$core dy]]]
if {$stage eq "floorplan" && abs($utilization - 50.0) > 3.0} {
  fail [format "utilization: %.1f %% at the floorplan, the target is 50 %% within 3 points" $utilization]
}

# MACROS
# Both main-file copies touch the north edge of the core, in an orientation that the LEF allows,
# with their pin edge turned toward the core centre and no row or cell inside the keep-out.
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
if {[llength $macros] != 2} {
  fail "macros: [llength $macros] macros, the slice has two"
}
foreach pattern {*u_copy_a *u_copy_b} {
  set found 0
  foreach inst $macros {
    if {[string match $pattern [$inst getName]]} {
      incr found
    }
  }
  if {$found != 1} {
    fail "macros: $found instances match $pattern"
  }
}
foreach inst $macros {
  set name [$inst getName]
  set master [$inst getMaster]
  set box [$inst getBBox]
  set orient [$inst getOrient]

  set symmetry [dict create R0 1 MX [$master getSymmetryX] MY [$master getSymmetryY] \
    R180 [expr {[$master getSymmetryX] && [$master getSymmetryY]}] \
    R90 [$master getSymmetryR90] R270 [$master getSymmetryR90] \
    MXR90 [$master getSymmetryR90] MYR90 [$master getSymmetryR90]]
  if {![dict get $symmetry $orient]} {
    fail "macros: $name is $orient, which the LEF symmetry does not allow"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macros: $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$core yMax] - [$box yMax] > $halo_y} {
    fail [format "macros: %s stands %.2f um below the north edge of the core" $name [um [expr {[$core yMax] - [$box yMax]}]]]
  }

  set pin_x 0
  set pin_count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin_box [$iterm getBBox]
    incr pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    incr pin_count
  }
  set pin_x [expr {$pin_x / max($pin_count, 1)}]
  set macro_centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set faces_east [expr {$pin_x > $macro_centre_x}]
  set logic_east [expr {$centre_x > $macro_centre_x}]
  if {$pin_count == 0 || $faces_east != $logic_east} {
    fail "macros: pins of $name ($orient) face the [expr {$faces_east ? {east} : {west}}] edge, away from the slice logic"
  }

  set keep_x_min [expr {[$box xMin] - $halo_x}]
  set keep_x_max [expr {[$box xMax] + $halo_x}]
  set keep_y_min [expr {[$box yMin] - $halo_y}]
  set keep_y_max [expr {[$box yMax] + $halo_y}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $keep_x_max && [$row_box xMax] > $keep_x_min &&
        [$row_box yMin] < $keep_y_max && [$row_box yMax] > $keep_y_min} {
      fail "keep-out: row [$row getName] enters the keep-out of $name"
    }
  }
  foreach cell $cells {
    if {[$cell getPlacementStatus] in {NONE UNPLACED}} continue
    set cell_box [$cell getBBox]
    if {[$cell_box xMin] < $keep_x_max && [$cell_box xMax] > $keep_x_min &&
        [$cell_box yMin] < $keep_y_max && [$cell_box yMax] > $keep_y_min} {
      fail "keep-out: [$cell getName] lies in the keep-out of $name"
    }
  }

  set edge_x [expr {$faces_east ? $keep_x_max : $keep_x_min}]
  set room 0
  foreach blockage [$block getBlockages] {
    set blockage_box [$blockage getBBox]
    if {[$blockage isSoft] && [$blockage_box xMin] <= $edge_x + $halo_x && [$blockage_box xMax] >= $edge_x - $halo_x &&
        [$blockage_box yMax] > [$box yMin]} {
      set room 1
    }
  }
  if {!$room} {
    fail "keep-out: no soft blockage keeps room for hold buffers beside the pins of $name"
  }
}

# PINS
# South edge: results, operands and the broadcast out. North edge: everything else. The broadcast
# bit i leaves at the x and on the layer where it enters. Bits run west to east, and 64-bit words
# of the data buses each in their own order.
set pins {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1 || [$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    fail "pins: $name is not placed once"
    continue
  }
  set boxes [[lindex $bpins 0] getBoxes]
  set pin_box [lindex $boxes 0]
  set layer_name [[$pin_box getTechLayer] getName]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  if {[$pin_box yMax] == [$die yMax]} {
    set side north
  } elseif {[$pin_box yMin] == [$die yMin]} {
    set side south
  } else {
    set side other
  }
  if {[regexp {^(res_|opnd_|bcast_out_|feed_north_in|feed_south_out)} $name]} {
    set wanted south
  } else {
    set wanted north
  }
  if {$side ne $wanted} {
    fail "pins: $name is on the $side edge, not the $wanted"
  }
  if {$layer_name ni {M3 M5}} {
    fail "pins: $name is on $layer_name, not on the vertical layers M3 and M5"
  }
  dict set pins $name [list $x $layer_name]
}

dict for {name place} $pins {
  if {[regexp {^(bcast|feed_north|feed_south)_(in|out)(.*)$} $name -> stem side rest] &&
      (($stem eq "bcast" && $side eq "in") || ($stem ne "bcast" && $side eq "out"))} {
    set partner ${stem}_[expr {$side eq "in" ? "out" : "in"}]$rest
    if {![dict exists $pins $partner]} {
      fail "pins: $name has no $partner"
    } elseif {[dict get $pins $partner] ne $place} {
      fail "pins: $name at [um [lindex $place 0]] on [lindex $place 1] does not line up with $partner"
    }
  }
}

set buses {}
dict for {name place} $pins {
  if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
    dict lappend buses $bus [list $bit [lindex $place 0]]
  }
}
dict for {bus bits} $buses {
  set word_size [expr {[string match *_data $bus] || [string match feed_* $bus] ? 64 : [llength $bits]}]
  set previous {}
  foreach entry [lsort -integer -index 0 $bits] {
    lassign $entry bit x
    if {$bit % $word_size != 0 && $x <= $previous} {
      fail "pins: $bus\[$bit\] is not east of the bit before it"
      break
    }
    set previous $x
  }
}

# SCAN FLOPS
# Every flip-flop is a scan flop already (SDFH, SDFL) or has a scan twin for the swap: DFFHQN to
# SDFH, DFFLQN to SDFL
set dont_use_dffhqx4 0
foreach pattern $::env(DONT_USE_CELLS) {
  if {[string match $pattern DFFHQx4_ASAP7_75t_L]} {
    set dont_use_dffhqx4 1
  }
}
if {!$dont_use_dffhqx4} {
  fail "scan: DONT_USE_CELLS does not bar DFFHQx4, which has no scan twin"
}
set flops 0
set gates 0
foreach inst $cells {
  set master_name [[$inst getMaster] getName]
  if {[string match ICG* $master_name]} {
    incr gates
  } elseif {[regexp {^(DFFHQN|DFFLQN|SDFH|SDFL)} $master_name]} {
    incr flops
  } elseif {[regexp {^(DFF|DHL|DLL|SDF|ASYNC)} $master_name]} {
    fail "scan: [$inst getName] is a $master_name, which has no scan twin"
  }
}
puts "scan or scan-ready flip-flops $flops, clock gates $gates"
if {$flops == 0} {
  fail "scan: no scan or scan-ready flip-flops in the design"
}

# VERDICT
foreach failure [lrange $failures 0 49] {
  puts "FAIL $failure"
}
if {[llength $failures] > 50} {
  puts "FAIL ... [expr {[llength $failures] - 50}] more"
}
if {[llength $failures] > 0} {
  puts "Floorplan check ($stage): [llength $failures] failures"
  exit 1
}
puts "Floorplan check ($stage): clean"
