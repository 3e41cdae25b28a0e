# CLOCK-GATE COVERAGE
# A flop counts as gated when its clock pin, followed up through tree buffers, reaches a clock gate
proc clock_gated_flop {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        set driver $iterm
        break
      }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    set driver_inst [$driver getInst]
    set master_name [[$driver_inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      return 1
    }
    if {![regexp {^(BUF|HB|INV|CKINV)} $master_name]} {
      return 0
    }
    set net [[$driver_inst findITerm A] getNet]
  }
  return 0
}

# CELL MIX
proc report_cell_mix {report_file} {
  set counts [dict create cells 0 slvt 0 lvt 0 rvt 0 flops 0 gated 0 gates 0 macros 0 physical 0]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
      dict incr counts macros
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
      dict incr counts physical
      continue
    }
    dict incr counts cells
    set cell_area [expr {$cell_area + $area}]
    switch -glob $name {
      *_ASAP7_75t_SL { dict incr counts slvt }
      *_ASAP7_75t_L  { dict incr counts lvt }
      *_ASAP7_75t_R  { dict incr counts rvt }
    }
    if {[string match ICG* $name]} {
      dict incr counts gates
    } elseif {[$master isSequential]} {
      dict incr counts flops
      if {[$inst findITerm CLK] ne "NULL" && [clock_gated_flop $inst]} {
        dict incr counts gated
      }
    }
  }

  set cells [dict get $counts cells]
  if {$cells == 0} {
    utl::error FLW 901 "No standard cells in the design"
  }
  set slvt_pct [expr {100.0 * [dict get $counts slvt] / $cells}]
  set gated_pct [expr {100.0 * [dict get $counts gated] / max(1, [dict get $counts flops])}]

  # Utilization counts cells, taps and macros over the core, as the layout check does
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / pow([$block getDbUnitsPerMicron], 2)}]
  set tap_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match TAPCELL* [$master getName]]} {
      set tap_area [expr {$tap_area + [$master getWidth] * [$master getHeight] / 1e6}]
    }
  }

  set report [open $report_file w]
  foreach channel [list stdout $report] {
    puts $channel [format "standard cells     %d" $cells]
    puts $channel [format "  flip-flops       %d" [dict get $counts flops]]
    puts $channel [format "  behind gates     %d, %.1f %%" [dict get $counts gated] $gated_pct]
    puts $channel [format "  clock gates      %d" [dict get $counts gates]]
    puts $channel [format "  LVT RVT SLVT     %d %d %d" [dict get $counts lvt] [dict get $counts rvt] [dict get $counts slvt]]
    puts $channel [format "  SLVT share       %.1f %%" $slvt_pct]
    puts $channel [format "cell area          %.1f um2" $cell_area]
    puts $channel [format "macros             %d, %.1f um2" [dict get $counts macros] $macro_area]
    puts $channel [format "physical cells     %d" [dict get $counts physical]]
    if {$core_area > 0} {
      puts $channel [format "utilization        %.1f %%" [expr {100.0 * ($cell_area + $macro_area + $tap_area) / $core_area}]]
    }
  }
  close $report
}
