set views $::env(HANDOFF_VIEWS)
set faults 0
proc fault {text} {
  incr ::faults
  puts "read views: FAULT: $text"
}

# LEF
# Sign-off reads the partition's LEF as handed off, the top's flow the copy without its M6 obstruction
read_lef $::env(HANDOFF_TECH_LEF)
foreach lef $::env(HANDOFF_CELL_LEFS) {
  read_lef $lef
}
read_lef $views/rf_cluster/rf_cluster.lef
read_lef -library $::env(HANDOFF_FLOW_LEF)
set db [ord::get_db]
set master [$db findMaster rf_cluster]
set flow_lib [$db findLib [file rootname [file tail $::env(HANDOFF_FLOW_LEF)]]]
if {$master eq "NULL" || $flow_lib eq "NULL" || [$flow_lib findMaster rf_cluster] eq "NULL"} {
  fault "no rf_cluster master read from the LEF or its flow copy"
  exit 1
}

proc mterm_pins {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    set use [expr {[$mterm getSigType] in {POWER GROUND} ? [$mterm getSigType] : "SIGNAL"}]
    dict set pins [$mterm getName] [list [string tolower [$mterm getIoType]] $use [llength [$mterm getMPins]]]
  }
  return $pins
}
set lef_pins [mterm_pins $master]
if {[mterm_pins [$flow_lib findMaster rf_cluster]] ne $lef_pins} {
  fault "the flow's copy of the LEF has other pins than the LEF"
}
foreach use {POWER GROUND} {
  set shaped [dict filter $lef_pins script {name pin} {expr {[lindex $pin 1] eq $use && [lindex $pin 2] > 0}}]
  if {![dict size $shaped]} {
    fault "the LEF has no $use pin with shapes for the top's grid to reach"
  }
}
set signal [dict filter $lef_pins script {name pin} {expr {[lindex $pin 1] eq "SIGNAL"}}]

# LIBERTY AT EVERY CORNER
set corners {slow typical fast}
define_corners {*}$corners
foreach corner $corners {
  foreach lib_file $::env(HANDOFF_LIBERTY_[string toupper $corner]) {
    read_liberty -corner $corner $lib_file
  }
  read_liberty -corner $corner $views/rf_cluster/rf_cluster_$corner.lib
}
foreach corner $corners {
  set cell [get_lib_cells -quiet rf_cluster_$corner/rf_cluster]
  if {![llength $cell]} {
    fault "rf_cluster_$corner.lib has no cell rf_cluster"
    continue
  }
  set lib_pins {}
  foreach port [get_lib_pins rf_cluster_$corner/rf_cluster/*] {
    if {[$port is_bus] || [$port is_pwr_gnd]} continue
    set name [get_name $port]
    if {[dict exists $lef_pins $name] && [lindex [dict get $lef_pins $name] 1] ne "SIGNAL"} continue
    dict set lib_pins $name [get_property $port direction]
  }
  foreach name [lsort [dict keys $signal]] {
    if {![dict exists $lib_pins $name]} {
      fault "$name of the LEF is missing from rf_cluster_$corner.lib"
    } elseif {[dict get $lib_pins $name] ne [lindex [dict get $signal $name] 0]} {
      fault "$name is [lindex [dict get $signal $name] 0] in the LEF and [dict get $lib_pins $name] in rf_cluster_$corner.lib"
    }
  }
  foreach name [lsort [dict keys $lib_pins]] {
    if {![dict exists $signal $name]} {
      fault "$name of rf_cluster_$corner.lib is missing from the LEF"
    }
  }
}
puts "read views: rf_cluster LEF with [dict size $signal] signal pins, Liberty at [join $corners {, }]"

# THE TOP'S NETLIST
# A pin that the partition lacks is only a warning of read_verilog, which the caller looks for in the log
read_verilog $::env(HANDOFF_NETLIST)
if {[catch {link_design pompeii_rf} message]} {
  fault "pompeii_rf does not link: $message"
  exit 1
}
set partitions 0
set unmodelled {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "rf_cluster"} {
    incr partitions
  }
  set instance [sta::find_instance [$inst getName]]
  if {$instance ne "NULL" && [$instance liberty_cell] eq "NULL" && [[$inst getMaster] getType] ni {CORE_SPACER CORE_WELLTAP ENDCAP}} {
    lappend unmodelled [$inst getName]
  }
}
if {$partitions == 0} {
  fault "pompeii_rf has no instance of rf_cluster"
}
if {[llength $unmodelled]} {
  fault "[llength $unmodelled] instances have no Liberty cell, for example [join [lrange $unmodelled 0 3] {, }]"
}
puts "read views: pompeii_rf linked, [llength [[ord::get_db_block] getInsts]] instances, $partitions of rf_cluster"

if {$faults} {
  puts "read views: $faults faults"
  exit 1
}
exit 0
