# SCAN-ENABLE PROBE (report only, writes no database)
# Traces scan_en from each partition's scan_en pin back to the port through the buffers that drive
# it, on a stage's database (RF_PROBE_STAGE, 4_cts by default), and, for the tree database, again
# after a global route and the slew and wire repair of the repair hook on the global route
# (flow/pompeii_rf/grt_repair.tcl), so that the structure that repair gives the scan-enable net can
# be read before the long setup and hold repairs of that hook.
source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(RF_PROBE_STAGE)] ? $::env(RF_PROBE_STAGE) : "4_cts"}]
load_design $stage.odb $stage.sdc
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]

source $::env(RF_FLOW_COMMON)/driver_chain.tcl

# Each probed pin's chain back to the port: the buffers, their masters and locations, and the loads
# of the net that each drives. RF_PROBE_PINS names the pins: the partitions' scan_en pins by default
set probe_pins [expr {[info exists ::env(RF_PROBE_PINS)] ? $::env(RF_PROBE_PINS) : "u_cluster*/scan_en"}]
proc probe_scan_en {label} {
  global probe_pins
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach pin [get_pins $probe_pins] {
    lassign [driver_chain [sta::sta_to_db_pin $pin]] reached cells
    set chain {}
    foreach inst $cells {
      set loads 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set loads [expr {[llength [[$iterm getNet] getITerms]] - 1}]
        }
      }
      lassign [$inst getLocation] x y
      lappend chain [format "%s %s (%.1f, %.1f) um, %d loads" [$inst getName] \
        [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $loads]
    }
    lappend chain [expr {$reached ? "scan_en: port" : "not from a port"}]
    puts "scan_en probe ($label): [get_full_name $pin], [expr {[llength $chain] - 1}] cells back to the port"
    foreach hop $chain {
      puts "  $hop"
    }
  }
  puts "scan_en probe ($label): arrival, required and slack at each probed pin"
  report_checks -from [get_ports scan_en] -to [get_pins $probe_pins] -path_delay max \
    -group_path_count 100 -endpoint_path_count 1 -format end
  report_checks -from [get_ports scan_en] -to [lindex [get_pins $probe_pins] end] -path_delay max \
    -fields {fanout cap slew} -format full_clock_expanded
}

estimate_parasitics -placement
probe_scan_en "$stage, placement parasitics"
if {$stage eq "4_cts" && [info exists ::env(POMPEII_FLOW)]} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
  source $::env(FASTROUTE_TCL)
  global_route -allow_congestion
  estimate_parasitics -global_routing
  probe_scan_en "global route"
  repair_design -slew_margin 10 -cap_margin 10 -max_wire_length 100
  probe_scan_en "global route, after repair_design"
}
