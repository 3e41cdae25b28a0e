# CLOCK SINKS AND HOLD ON THE GLOBAL ROUTE (report only)
# Sourced at the end of the global-route hook, while the global route is in memory. T15 and T16
# missed sign-off's clock slew limit (60 ps) at gated leaves, and the routed clock nets there were
# far longer than the tree builder's estimate; this lists the sinks with the largest slew on the
# global route's parasitics, with their nets' routed length against the half-perimeter of their
# pins, and the worst hold paths at the fast corner after the hook's repair.
proc grt_clock_report {count limit_ps} {
  set rows {}
  foreach pin [all_registers -clock_pins] {
    lappend rows [list [get_property $pin slew_max] [get_full_name $pin]]
  }
  set rows [lsort -real -decreasing -index 0 $rows]
  set over 0
  foreach row $rows {
    if {[lindex $row 0] > $limit_ps} {
      incr over
    }
  }
  puts [format "GRT clock report: %d of %d register clock pins over %.0f ps (largest slew of both corners)" \
    $over [llength $rows] $limit_ps]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set seen {}
  foreach row [lrange $rows 0 [expr {$count - 1}]] {
    lassign $row slew name
    set sta_net [get_nets -of_objects [get_pins $name]]
    set net_name [get_full_name $sta_net]
    puts [format "GRT clock report: %7.1f ps at %s (net %s)" $slew $name $net_name]
    if {[lsearch -exact $seen $net_name] >= 0} {
      continue
    }
    lappend seen $net_name
    set net [sta::sta_to_db_net $sta_net]
    set x0 {}; set y0 {}; set x1 {}; set y1 {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      foreach {v lo hi} [list [$box xMin] x0 x1 [$box yMin] y0 y1] {
        if {[set $lo] eq "" || $v < [set $lo]} { set $lo $v }
        if {[set $hi] eq "" || $v > [set $hi]} { set $hi $v }
      }
    }
    puts [format "GRT clock report: net %s, %d pins, half-perimeter %.1f um" $net_name \
      [llength [$net getITerms]] [expr {(($x1 - $x0) + ($y1 - $y0)) / double($dbu)}]]
    report_wire_length -net $sta_net -global_route
  }
  report_checks -path_delay min -scenes fast -group_path_count 5 -format end
  report_checks -path_delay min -scenes fast -fields {slew capacitance} -digits 1
}
grt_clock_report 30 60
