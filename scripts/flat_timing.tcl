set trial [expr {[info exists ::env(FLAT_TRIAL)] && $::env(FLAT_TRIAL) eq "1"}]
set partitions {u_cluster0 u_cluster1 u_cluster2 u_cluster3 u_cluster4 u_cluster5}

proc say {text} {
  set tag "flat $::mode $::corner:"
  if {$::trial} {
    set tag "TRIAL, no parasitics: $tag"
  }
  foreach line [split [string trimright $text "\n"] "\n"] {
    puts "$tag $line"
  }
}

proc incomplete {reason} {
  say "ERROR: $reason"
  say "RESULT INCOMPLETE"
  exit 2
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    incomplete "$name is not set"
  }
  return $::env($name)
}

proc input_file {name} {
  set path [setting $name]
  if {![file readable $path]} {
    incomplete "$name: $path cannot be read"
  }
  return $path
}

proc format_ps {value} {
  if {$value eq "INF" || abs($value) > 1e20} {
    return "none"
  }
  return [format %.1f $value]
}

set mode unknown
set corner unknown
set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
if {$mode ni {func shift}} {
  incomplete "mode $mode is neither func nor shift"
}
if {$corner ni {SS FF}} {
  incomplete "corner $corner is neither SS nor FF"
}
set sdc [input_file FLAT_SDC]
set top_netlist [input_file FLAT_TOP_NETLIST]
set cluster_netlist [input_file FLAT_CLUSTER_NETLIST]
if {!$trial} {
  set top_spef [input_file FLAT_TOP_SPEF]
  set cluster_spef [input_file FLAT_CLUSTER_SPEF]
}
set unannotated_limit [expr {[info exists ::env(FLAT_UNANNOTATED_LIMIT)] ? $::env(FLAT_UNANNOTATED_LIMIT) : 0}]
set path_count [expr {[info exists ::env(FLAT_PATHS)] ? $::env(FLAT_PATHS) : 3}]
set started [clock seconds]

if {[catch {

  # LIBERTY
  set lib_dir /opt/orfs/flow/platforms/asap7/lib/NLDM
  set families {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
  foreach {family date} $families {
    foreach vt {LVT RVT SLVT} {
      set lib_file [glob -nocomplain $lib_dir/asap7sc7p5t_${family}_${vt}_${corner}_nldm_${date}.lib*]
      if {[llength $lib_file] != 1} {
        incomplete "no single Liberty file for $family $vt $corner"
      }
      read_liberty $lib_file
    }
  }
  read_liberty $lib_dir/fakeregfile_64x64.lib

  # NETLISTS
  read_verilog $top_netlist
  read_verilog $cluster_netlist
  if {![link_design pompeii_rf] || ![sta::network_is_linked]} {
    incomplete "pompeii_rf does not link"
  }

  # A cell without a Liberty view becomes a black box and drops its paths silently. Physical
  # cells (taps, fillers) have no pins in the netlist and are the only ones allowed.
  set black_boxes 0
  set examples {}
  set leaves [sta::leaf_instance_iterator]
  while {[$leaves has_next]} {
    set instance [$leaves next]
    if {[$instance liberty_cell] ne "NULL"} continue
    set pins [$instance pin_iterator]
    set connected 0
    while {[$pins has_next]} {
      if {[[$pins next] net] ne "NULL"} { set connected 1 }
    }
    $pins finish
    if {$connected} {
      incr black_boxes
      if {[llength $examples] < 3} {
        lappend examples "[get_full_name $instance] ([get_name [$instance cell]])"
      }
    }
  }
  $leaves finish
  if {$black_boxes} {
    incomplete "$black_boxes connected instances have no Liberty view, for example [join $examples {, }]"
  }
  foreach partition $partitions {
    set found [get_cells -quiet $partition]
    if {![llength $found] || [get_property [lindex $found 0] ref_name] ne "rf_cluster"} {
      incomplete "$partition is not an instance of rf_cluster"
    }
  }
  say "linked pompeii_rf: [sta::network_leaf_instance_count] leaf instances"

  # PARASITICS
  if {!$trial} {
    read_spef $top_spef
    foreach partition $partitions {
      read_spef -path $partition $cluster_spef
    }
    # Drivers on no net or a net without loads (clock-tree dummy loads, open ports) have
    # nothing to annotate and are counted apart.
    with_output_to_variable listing { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers} $listing -> reported]
        || ![regexp {Found (\d+) partially unannotated drivers} $listing -> partial]} {
      incomplete "report_parasitic_annotation gave no count of unannotated drivers"
    }
    set open 0
    set missing {}
    set section ""
    foreach line [split $listing "\n"] {
      set name [string trim $line]
      if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $name -> section]} continue
      if {$name eq "" || $section ne "unannotated"} continue
      set pin [sta::find_pin $name]
      if {$pin eq "NULL"} {
        incomplete "report_parasitic_annotation names $name, which is not a pin"
      }
      set loads 0
      set connected [$pin connected_pin_iterator]
      while {[$connected has_next]} {
        set other [$connected next]
        if {[$other is_load] && [$other is_leaf]} { incr loads }
      }
      $connected finish
      if {$loads} {
        lappend missing $name
      } else {
        incr open
      }
    }
    if {$open + [llength $missing] != $reported} {
      incomplete "report_parasitic_annotation counts $reported unannotated drivers but lists [expr {$open + [llength $missing]}]"
    }
    say "parasitics: [llength $missing] loaded nets unannotated, $partial partially, $open drivers without loads (limit $unannotated_limit)"
    if {[llength $missing] + $partial > $unannotated_limit} {
      if {[llength $missing]} {
        say "  for example [join [lrange $missing 0 7] {, }]"
      }
      incomplete "the SPEF files leave nets unannotated"
    }
  }

  # CONSTRAINTS
  # Port budgets in the top SDC count from the registers' mean clock arrival, which it takes on
  # the built tree only when told so. The trial netlists have no tree and keep ideal clocks.
  if {!$trial} {
    set ::clock_tree_built 1
  }
  read_sdc $sdc
  if {!$trial} {
    set_propagated_clock [all_clocks]
  }
  if {[llength [all_clocks]] == 0} {
    incomplete "$sdc defines no clock"
  }

  # The top SDC leaves scan_en free outside sign-off, and scan_en is the only test control of
  # both levels, so func holds it low here. The shift SDCs leave it free with its input budget.
  if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
    set scan_note "scan_en held at 0"
  } else {
    set scan_note "scan_en free"
  }

  # The partition SDC derates the register-file macro, which has a typical view only, by 10%.
  # The top SDC times the partition as a Liberty model and has no such line.
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]
  set clock_names {}
  foreach clock [all_clocks] {
    lappend clock_names [get_name $clock]
  }
  say "constraints: [file tail $sdc], clocks [join [lsort $clock_names] { }], $scan_note"

  # SLACK
  set missed 0
  foreach {check side} {setup max hold min} {
    set worst [worst_slack -$side]
    set total [total_negative_slack -$side]
    say "$check WNS [format_ps $worst] ps TNS [format_ps $total] ps"
    if {$worst eq "INF" || abs($worst) > 1e20} {
      incomplete "no $check check is timed"
    }
    if {$worst < 0} {
      set missed 1
    }

    set paths {}
    foreach path [find_timing_paths -path_delay $side -group_path_count $path_count -endpoint_path_count 1] {
      lappend paths [list [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    foreach path [lrange [lsort -real -index 0 $paths] 0 [expr {$path_count - 1}]] {
      lassign $path slack from to
      say [format "  %s %8.1f ps  %s -> %s" $check $slack $from $to]
    }
  }

  # UNCONSTRAINED ENDPOINTS
  set endpoints 0
  array set unconstrained {port 0 gate 0 load 0 output 0}
  set examples {}
  set static_enables {}
  if {[info exists gate_enables]} {
    foreach pin $gate_enables {
      dict set static_enables $pin 1
    }
  }
  foreach pin [sta::endpoints] {
    incr endpoints
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && abs($slack) < 1e20} continue
    if {[$pin is_top_level_port]} {
      incr unconstrained(port)
    } elseif {[dict exists $static_enables $pin]} {
      incr unconstrained(gate)
      continue
    } elseif {[$pin is_load]} {
      incr unconstrained(load)
    } else {
      incr unconstrained(output)
    }
    if {[llength $examples] < 4} {
      lappend examples [get_full_name $pin]
    }
  }
  set total 0
  foreach kind {port gate load output} {
    incr total $unconstrained($kind)
  }
  say "unconstrained endpoints $total of $endpoints: $unconstrained(port) ports,\
    $unconstrained(gate) static clock-gate test enables, $unconstrained(load) other cell inputs,\
    $unconstrained(output) unloaded cell outputs"
  if {[llength $examples]} {
    say "  for example [join $examples {, }]"
  }

} message]} {
  incomplete "sta stopped: $message"
}

say "run time [expr {[clock seconds] - $started}] s"
if {$missed} {
  say "RESULT FAIL"
  exit 1
}
say "RESULT PASS"
exit 0
