source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(RF_CHECK_DB)

set failures {}

# CONSTRAINTS AS WRITTEN
# The committed SDC is read again, so that a name that matches nothing shows as the tool's own warning
utl::teeStringBegin
read_sdc $::env(RF_SDC_FILE)
set sdc_log [utl::teeStringEnd]
foreach line [split $sdc_log "\n"] {
  if {[regexp {\[(WARNING|ERROR) STA-\d+\]} $line]} {
    lappend failures "sdc: $line"
  }
}
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# UNCONSTRAINED ENDPOINTS AND MISSING DELAYS
sta::redirect_string_begin
check_setup -verbose
set setup_log [string trim [sta::redirect_string_end]]
puts $setup_log
foreach line [split $setup_log "\n"] {
  if {[string match "Warning:*" $line] || [string match "Error:*" $line]} {
    lappend failures "check_setup: $line"
  }
}

# MACRO LEGALITY
set block [ord::get_db_block]
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] == 0} {
  lappend failures "macros: none in the design"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macros: $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macros: $name lies outside the die"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macros: $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros: $name overlaps [$other getName]"
    }
  }
}
if {[catch {check_placement -verbose} message]} {
  lappend failures "placement: check_placement: $message"
}

# SUPPLY CONNECTIONS
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name} message]} {
    lappend failures "supply: check_power_grid -net $net_name: $message"
  }
}

# VERDICT
foreach failure [lrange $failures 0 49] {
  puts "FAIL $failure"
}
if {[llength $failures] > 50} {
  puts "FAIL ... [expr {[llength $failures] - 50}] more"
}
if {[llength $failures] > 0} {
  puts "Placement checks: [llength $failures] failures"
  exit 1
}
puts "Placement checks: constraints, macros and supplies are clean"
