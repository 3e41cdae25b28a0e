# STALL CONE
# stall is the OR of the six partitions' requests, the arbiter's deadline and the core reset. Its
# requests reach the band at the north row's edge from x 34 to 332 um, and it goes back to the
# north row's stall pins, through the north row's lanes to the south row, into the arbiter and the
# interlock, and to the stall port at the notch. Every request meets every sink only through the
# cone, so the longest path is shortest with the cone's gates at the middle of the band's south
# edge, where the timing-driven placer does not put them: it pulls the driver of stall towards the
# port at the notch. After global placement the cone's gates therefore move to the middle, and its
# buffers are taken out so that the repairs after placement buffer the wires from there.
proc stall_cone_sequential {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return [string match *DFF* [[$inst getMaster] getName]]
}

proc stall_cone_buffer_count {block} {
  set count 0
  foreach inst [$block getInsts] {
    if {[string match BUF* [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

proc place_stall_cone {port_name gap_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set port [$block findBTerm $port_name]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    utl::error FLW 150 "no connected port $port_name"
  }
  # The combinational cells behind the port, up to registers, partitions and ports. The port's own
  # buffer, which drives the port's net, stays beside the pin.
  set gates {}
  set buffers {}
  set seen [dict create]
  set pending [list [$port getNet]]
  set pins_x {}
  set pins_y {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set box [$iterm getBBox]
        lappend pins_x [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend pins_y [$box yMax]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[dict exists $seen [$inst getName]]} continue
      dict set seen [$inst getName] 1
      if {[[$inst getMaster] isBlock] || [stall_cone_sequential $inst]} continue
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend pending [$input getNet]
        }
      }
      if {[llength [$net getBTerms]]} continue
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers $inst
      } else {
        lappend gates $inst
      }
    }
  }
  if {[llength $gates] == 0} {
    utl::error FLW 151 "no gate found behind $port_name"
  }
  if {[llength $pins_x] < 2} {
    utl::error FLW 153 "the $port_name cone meets [llength $pins_x] partition pins"
  }
  # remove_buffers takes instance names; given anything it cannot match (as a list of instance
  # objects), it removes every buffer of the design, the scan-enable tree and the port buffers among
  # them. The count of buffers afterwards confirms that only the cone's went.
  if {[llength $buffers]} {
    estimate_parasitics -placement
    set names [lmap inst $buffers {$inst getName}]
    set before [stall_cone_buffer_count $block]
    remove_buffers {*}$names
    set removed [expr {$before - [stall_cone_buffer_count $block]}]
    if {$removed != [llength $names]} {
      utl::error FLW 154 "removing the $port_name cone's [llength $names] buffers removed $removed"
    }
  }
  # The gates side by side at the middle of the partition pins that the cone meets, just north of
  # the highest of them; the detailed placer legalizes them
  set x [expr {([tcl::mathfunc::min {*}$pins_x] + [tcl::mathfunc::max {*}$pins_x]) / 2}]
  set y [expr {[tcl::mathfunc::max {*}$pins_y] + round($gap_um * $dbu)}]
  set x_um [expr {$x / double($dbu)}]
  set y_um [expr {$y / double($dbu)}]
  foreach inst $gates {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }
  utl::info FLW 152 [format "%d gates of the %s cone moved to (%.1f, %.1f) um: %s; %d buffers removed" \
    [llength $gates] $port_name $x_um $y_um [join [lmap inst $gates {$inst getName}] {, }] [llength $buffers]]
}
