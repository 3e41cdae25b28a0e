# LIBRARIES AND NETLISTS
foreach library $::env(POWER_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(POWER_CLUSTER_NETLIST)
read_verilog $::env(POWER_TOP_NETLIST)
link_design pompeii_rf
read_sdc $::env(POWER_SDC)

# PARASITICS
set clusters [get_cells -filter "ref_name == rf_cluster" *]
puts "POWER CLUSTERS [llength $clusters]"
if {$::env(POWER_TOP_SPEF) ne ""} {
  read_spef $::env(POWER_TOP_SPEF)
  foreach cluster $clusters {
    read_spef -path [get_full_name $cluster] $::env(POWER_CLUSTER_SPEF)
  }
  set leaves [get_cells -hierarchical -filter "is_hierarchical == 0" *]
  set drivers [expr {[llength [get_pins -of_objects $leaves -filter "direction == output"]] + [llength [all_inputs]]}]
  puts "POWER DRIVERS $drivers"
  report_parasitic_annotation
}

# ACTIVITY
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)
report_activity_annotation

# POWER
set macros [get_cells -hierarchical -filter "ref_name == $::env(POWER_MACRO)"]
puts "POWER MACROS [llength $macros]"
puts "POWER DESIGN BEGIN"
report_power -format json
puts "POWER DESIGN END"
puts "POWER MACRO BEGIN"
report_power -instances $macros -format json
puts "POWER MACRO END"
