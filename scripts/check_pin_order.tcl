proc stop {message} {
  puts "PIN ORDER INCOMPLETE: $message"
  exit 2
}

foreach name {RF_PIN_CHECK_DESIGN RF_PIN_CHECK_ORDER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "setting $name is missing"
  }
}
set design $::env(RF_PIN_CHECK_DESIGN)
set order_file $::env(RF_PIN_CHECK_ORDER)

# DESIGN
if {[catch {
  if {[file extension $design] eq ".def"} {
    read_lef $::env(TECH_LEF)
    foreach name {SC_LEF ADDITIONAL_LEFS} {
      if {[info exists ::env($name)]} {
        foreach lef $::env($name) {
          read_lef $lef
        }
      }
    }
    read_def $design
  } else {
    read_db $design
  }
} message]} {
  stop "$design cannot be read: $message"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# PIN ORDER FILES
proc read_rows {path} {
  if {[catch {open $path} stream]} {
    stop "$path cannot be read"
  }
  set rows {}
  foreach line [split [read $stream] "\n"] {
    set words [regexp -all -inline {\S+} [regsub {#.*} $line {}]]
    if {[llength $words] == 0} continue
    if {[string is space [string index $line 0]] && [llength $rows]} {
      lset rows end [concat [lindex $rows end] $words]
    } else {
      lappend rows $words
    }
  }
  close $stream
  if {[llength $rows] == 0} {
    stop "$path holds no rows"
  }
  return $rows
}

# name, name[i], name[i..j], or name[lane+step*i..j] in a lane band
proc expand_pins {spec lane path} {
  if {![regexp {^([^\[\]]+)(?:\[([^\]]+)\])?$} $spec -> name index]} {
    stop "$path: cannot read the pins $spec"
  }
  if {$index eq ""} {
    return [list $name]
  }
  set base 0
  set step 1
  if {[regexp {^lane\+(\d+)\*(.+)$} $index -> step index]} {
    if {$lane eq ""} {
      stop "$path: $spec outside a lane band"
    }
    set base $lane
  }
  if {![regexp {^(\d+)(?:\.\.(\d+))?$} $index -> first last]} {
    stop "$path: cannot read the pins $spec"
  }
  if {$last eq ""} {
    set last $first
  }
  set names {}
  for {set i $first} {$i <= $last} {incr i} {
    lappend names "$name\[[expr {$base + $step * $i}]\]"
  }
  return $names
}

set positions [dict create \
  die_x0 [expr {[$die xMin] / double($dbu)}] die_y0 [expr {[$die yMin] / double($dbu)}] \
  die_x1 [expr {[$die xMax] / double($dbu)}] die_y1 [expr {[$die yMax] / double($dbu)}]]
if {[info exists ::env(NOTCH_AREA)]} {
  foreach name {notch_x0 notch_y0 notch_x1 notch_y1} value $::env(NOTCH_AREA) {
    dict set positions $name $value
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    foreach name {x0 y0 x1 y1} value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      dict set positions [$inst getName].$name [expr {$value / double($dbu)}]
    }
  }
}

proc position {text positions path} {
  set pattern {[A-Za-z_][A-Za-z0-9_.]*}
  foreach name [regexp -all -inline $pattern $text] {
    if {![dict exists $positions $name]} {
      stop "$path: $text names an unknown position $name"
    }
  }
  return [expr [subst [regsub -all $pattern $text {[dict get $positions &]}]]]
}

# Expected pins of a file with bands (the partition's): pin -> edge, layers, run, index, band, partner.
# Every run goes west to east, and the bands follow one another.
proc banded_pins {rows path} {
  set layers {}
  set bands {}
  set pin_rows {}
  foreach row $rows {
    switch [lindex $row 0] {
      edge {}
      slot { lappend layers [lindex $row 1] }
      band { lappend bands [lrange $row 1 end] }
      default { lappend pin_rows $row }
    }
  }
  set pins {}
  set count(north) 0
  set count(south) 0
  set count(through) 0
  set group 0
  foreach band $bands {
    lassign $band band_name lanes
    if {[regexp {^(\d+)\.\.(\d+)$} $lanes -> first last]} {
      set lanes {}
      for {set lane $first} {$lane <= $last} {incr lane} {
        lappend lanes $lane
      }
    } else {
      set lanes [list ""]
    }
    foreach lane $lanes {
      set label [string trim "$band_name $lane"]
      foreach row $pin_rows {
        set specs [lassign $row row_band edge]
        if {$row_band ne $band_name} continue
        set names {}
        foreach spec $specs {
          lappend names [expand_pins $spec $lane $path]
        }
        if {$edge eq "through"} {
          lassign $names north_names south_names
          if {[llength $names] != 2 || [llength $north_names] != [llength $south_names]} {
            stop "$path: through row [lrange $row 0 3] needs a north and a south run of one length"
          }
          foreach north_name $north_names south_name $south_names {
            if {[dict exists $pins $north_name] || [dict exists $pins $south_name]} {
              stop "$path: $north_name or $south_name is listed twice"
            }
            set index [incr count(through)]
            dict set pins $north_name [dict create edge north layers $layers run "through north" \
              index $index band $group label $label partner $south_name]
            dict set pins $south_name [dict create edge south layers $layers run "through south" \
              index $index band $group label $label partner $north_name]
          }
        } elseif {$edge in {north south}} {
          foreach name [concat {*}$names] {
            if {[dict exists $pins $name]} {
              stop "$path: $name is listed twice"
            }
            dict set pins $name [dict create edge $edge layers $layers run $edge \
              index [incr count($edge)] band $group label $label partner ""]
          }
        } else {
          stop "$path: row [lrange $row 0 3] has edge $edge, not through, north or south"
        }
      }
      incr group
    }
  }
  return $pins
}

set rows [read_rows $order_file]
set edges {}
foreach row $rows {
  if {[lindex $row 0] eq "edge"} {
    lassign $row -> name faces line
    if {$faces ni {north south east west}} {
      stop "$order_file: edge $name faces $faces"
    }
    dict set edges $name [list $faces [expr {round([position $line $positions $order_file] * $dbu)}]]
  }
}
if {[dict size $edges] == 0} {
  stop "$order_file names no edges"
}

# EXPECTED PINS
# A run is a sequence of pins that must lie in file order along its edge, from its start to its end
set runs {}
set banded [expr {[lsearch -index 0 $rows band] >= 0}]
if {$banded} {
  set expected [banded_pins $rows $order_file]
  foreach run {"through north" "through south" north south} {
    dict set runs $run [dict create direction 1 span {}]
  }
} else {
  set expected {}
  set partition_pins {}
  set row_number 0
  foreach row $rows {
    if {[lindex $row 0] in {edge depth}} continue
    set specs [lassign $row edge layers from to order]
    set run "row [incr row_number] ($edge)"
    if {![dict exists $edges $edge]} {
      stop "$order_file: $run is on an unknown edge"
    }
    set start [position $from $positions $order_file]
    set end [position $to $positions $order_file]
    dict set runs $run [dict create direction [expr {$end >= $start ? 1 : -1}] \
      span [list [expr {min($start, $end) * $dbu}] [expr {max($start, $end) * $dbu}]]]
    set names {}
    if {$order eq "listed"} {
      foreach spec $specs {
        lappend names {*}[expand_pins $spec "" $order_file]
      }
    } elseif {$order eq "partition"} {
      # A port stands in for the partition pin of the same bus at its offset in the row's range
      if {![info exists ::env(RF_PIN_CHECK_PARTITION)]} {
        stop "$order_file: $run follows the partition pins, and RF_PIN_CHECK_PARTITION is not set"
      }
      if {[dict size $partition_pins] == 0} {
        set partition_pins [banded_pins [read_rows $::env(RF_PIN_CHECK_PARTITION)] $::env(RF_PIN_CHECK_PARTITION)]
      }
      set keyed {}
      set partition_runs {}
      foreach spec $specs {
        set first 0
        regexp {\[(\d+)} $spec -> first
        foreach name [expand_pins $spec "" $order_file] {
          regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> bus bit
          set inner [expr {$bit eq "" ? $bus : "$bus\[[expr {$bit - $first}]\]"}]
          if {![dict exists $partition_pins $inner]} {
            stop "$order_file: $name of $run has no partition pin $inner in $::env(RF_PIN_CHECK_PARTITION)"
          }
          lappend keyed [list [dict get $partition_pins $inner index] $name]
          dict set partition_runs [dict get $partition_pins $inner run] 1
        }
      }
      if {[dict size $partition_runs] != 1} {
        stop "$order_file: $run mixes the partition runs [dict keys $partition_runs]"
      }
      foreach entry [lsort -integer -index 0 $keyed] {
        lappend names [lindex $entry 1]
      }
    } else {
      stop "$order_file: $run has order $order, not listed or partition"
    }
    set layer_list [split $layers ,]
    set index 0
    foreach name $names {
      if {[dict exists $expected $name]} {
        stop "$order_file: $name is listed twice"
      }
      dict set expected $name [dict create edge $edge layers [list [lindex $layer_list [expr {$index % [llength $layer_list]}]]] \
        run $run index [incr index] band "" label "" partner ""]
    }
  }
}

# PLACED PINS
set faults {}
set placed {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {![dict exists $expected $name]} {
    lappend faults "$name is a port of [$block getName] but not in the pin order"
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] in {NONE UNPLACED}} {
    lappend faults "$name is not placed"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set sides [dict create north [$box yMax] south [$box yMin] east [$box xMax] west [$box xMin]]
  set edge ""
  dict for {edge_name edge_rule} $edges {
    lassign $edge_rule faces line
    if {[dict get $sides $faces] == $line} {
      set edge $edge_name
      if {$faces in {north south}} {
        set along [expr {([$box xMin] + [$box xMax]) / 2.0}]
      } else {
        set along [expr {([$box yMin] + [$box yMax]) / 2.0}]
      }
      break
    }
  }
  set want [dict get $expected $name]
  if {$edge ne [dict get $want edge]} {
    lappend faults "$name lies on edge [expr {$edge eq "" ? "none" : $edge}], the pin order puts it on [dict get $want edge]"
    continue
  }
  if {$layer ni [dict get $want layers]} {
    lappend faults "$name is on $layer, the pin order gives [join [dict get $want layers] { or }]"
  }
  dict set placed $name $along
}
dict for {name want} $expected {
  if {[$block findBTerm $name] eq "NULL"} {
    lappend faults "$name is in the pin order but not a port of [$block getName]"
  }
}

# ORDER ALONG EACH RUN
dict for {run rule} $runs {
  set members {}
  dict for {name along} $placed {
    if {[dict get $expected $name run] eq $run} {
      lappend members [list [expr {$along * [dict get $rule direction]}] $along $name]
    }
  }
  set span [dict get $rule span]
  set previous ""
  foreach member [lsort -real -index 0 $members] {
    lassign $member key along name
    if {[llength $span] && ($along < [lindex $span 0] || $along > [lindex $span 1])} {
      lappend faults "$name lies outside the span of $run"
    }
    if {$previous ne ""} {
      lassign $previous previous_key previous_along previous_name
      if {$key == $previous_key} {
        lappend faults "$name and $previous_name share one place on $run"
      } elseif {[dict get $expected $name index] < [dict get $expected $previous_name index]} {
        lappend faults "$name follows $previous_name along $run, the pin order puts it before"
      }
    }
    set previous $member
  }
}

# BANDS AND THROUGH PAIRS
if {$banded} {
  foreach edge {north south} {
    set members {}
    dict for {name along} $placed {
      if {[dict get $expected $name edge] eq $edge} {
        lappend members [list $along $name]
      }
    }
    set previous ""
    foreach member [lsort -real -index 0 $members] {
      set name [lindex $member 1]
      if {$previous ne "" && [dict get $expected $name band] < [dict get $expected $previous band]} {
        lappend faults "$name of [dict get $expected $name label] lies east of $previous of\
          [dict get $expected $previous label] on edge $edge"
      }
      set previous $name
    }
  }
  dict for {name along} $placed {
    set partner [dict get $expected $name partner]
    if {[dict get $expected $name edge] eq "north" && $partner ne "" && [dict exists $placed $partner] &&
        [dict get $placed $partner] != $along} {
      lappend faults "$name and $partner run through but are not on one slot"
    }
  }
}

# RESULT
foreach fault [lrange $faults 0 59] {
  puts "check_pin_order: $fault"
}
if {[llength $faults] > 60} {
  puts "check_pin_order: [expr {[llength $faults] - 60}] more faults"
}
if {[llength $faults]} {
  puts "PIN ORDER FAIL: [$block getName] against $order_file, [llength $faults] [expr {[llength $faults] == 1 ? "fault" : "faults"}]"
  exit 1
}
puts "PIN ORDER PASS: [$block getName], [dict size $placed] pins on their edge, layer and order of $order_file"
