set model [expr {[info exists ::env(HANDOFF_MODEL_LIBERTY)] && $::env(HANDOFF_MODEL_LIBERTY) ne ""}]
if {$model} {
  read_liberty $::env(HANDOFF_MODEL_LIBERTY)
}

# FLAT TIMING'S SESSION
# flat_timing.tcl sets up the session (libraries, netlists, parasitics, the mode's constraints) and
# ends it with exit. Here exit raises an error instead, so that the session goes on with what it
# has loaded. With the partition's Liberty read first and no partition netlist, the same script
# links the partitions as their timing model.
rename exit handoff_exit
proc exit {{status 0}} {
  return -code error -errorcode [list FLAT_EXIT $status] "flat_timing.tcl exited with $status"
}
set status 2
if {[catch {source [file join [file dirname [info script]] .. flat_timing.tcl]} message options]} {
  set code [dict get $options -errorcode]
  if {[lindex $code 0] eq "FLAT_EXIT"} {
    set status [lindex $code 1]
  } else {
    puts "boundary timing: ERROR: $message"
  }
}
rename exit {}
rename handoff_exit exit
if {$status ni {0 1}} {
  puts "boundary timing: ERROR: the flat timing session was not set up"
  exit 2
}

proc slack {pin side} {
  set value [get_property $pin slack_$side]
  if {$value eq "INF" || abs($value) > 1e20} {
    return inf
  }
  return [format %.2f $value]
}

proc worst {values} {
  set finite [lsearch -all -inline -not -exact $values inf]
  if {![llength $finite]} {
    return inf
  }
  return [tcl::mathfunc::min {*}$finite]
}

proc within {pin partition} {
  set name [get_full_name [$pin instance]]
  expr {$name eq $partition || [string match "$partition/*" $name]}
}

if {[catch {

  if {[info exists ::env(HANDOFF_TIMING_EXTRA)] && $::env(HANDOFF_TIMING_EXTRA) ne ""} {
    source $::env(HANDOFF_TIMING_EXTRA)
    puts "boundary timing: also read $::env(HANDOFF_TIMING_EXTRA)"
  }

  # PARTITION PINS
  # A path through a partition pin ends at a load beyond it: inside the partition for an input,
  # outside for an output. The pin's slack is the worst of those loads', which is the model pin's
  # own where the partition is its model.
  set out [open $::env(HANDOFF_SLACKS) w]
  set pins 0
  foreach partition $partitions {
    set boundary [[sta::find_instance $partition] pin_iterator]
    while {[$boundary has_next]} {
      set pin [$boundary next]
      if {[$pin net] eq "NULL"} continue
      set inward [expr {[get_property $pin direction] eq "input"}]
      set setup {}
      set hold {}
      set clock 0
      set connected [$pin connected_pin_iterator]
      while {[$connected has_next]} {
        set load [$connected next]
        if {![$load is_leaf] || ![$load is_load] || [within $load $partition] != $inward} continue
        if {[sta::is_clock $load]} {
          set clock 1
        }
        lappend setup [slack $load max]
        lappend hold [slack $load min]
      }
      $connected finish
      if {$clock || ![llength $setup]} continue
      puts $out "boundary [get_full_name $pin] [worst $setup] [worst $hold]"
      incr pins
    }
    $boundary finish
  }

  # TOP ENDPOINTS
  set endpoints 0
  foreach pin [sta::endpoints] {
    set inside 0
    foreach partition $partitions {
      if {![$pin is_top_level_port] && [within $pin $partition]} {
        set inside 1
        break
      }
    }
    if {$inside} continue
    puts $out "endpoint [get_full_name $pin] [slack $pin max] [slack $pin min]"
    incr endpoints
  }
  close $out
  puts "boundary timing: [expr {$model ? "model" : "flat"}] $mode $corner: $pins partition pins and $endpoints top endpoints\
    written to $::env(HANDOFF_SLACKS)"

} message]} {
  puts "boundary timing: ERROR: $message"
  exit 2
}
exit 0
