set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)

# ONE CORNER
# With several corners loaded, write_timing_model gives every view the slow clock-to-output
define_corners $corner
foreach lib_file $::env(HANDOFF_LIBERTY) {
  read_liberty -corner $corner $lib_file
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# CONSTRAINTS
# The SDC has no set_driving_cell: the model would otherwise count the clock port's driver into
# every arc, and the next level has drivers of its own
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# write_timing_model adds the source latency to every arc
set_clock_latency -source 0 [all_clocks]

# The next level's tree leads the clock pin by this mean latency of the registers
if {[info exists ::env(HANDOFF_LATENCY_CLOCK)]} {
  set latency [open $out/${level}_latency_$corner.txt w]
  puts $latency [format %.1f [mean_clock_arrival $::env(HANDOFF_LATENCY_CLOCK)]]
  close $latency
}

write_timing_model -scene $corner -library_name ${level}_$corner -cell_name $level $out/${level}_$corner.lib
