set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)

# ALL CORNERS
# Port budgets count from the register nearest the mean clock arrival at every corner loaded
set corners {slow typical fast}
define_corners {*}$corners
foreach corner $corners {
  foreach lib_file $::env(HANDOFF_LIBERTY_[string toupper $corner]) {
    read_liberty -corner $corner $lib_file
  }
}
read_db $::env(HANDOFF_ODB)
foreach corner $corners {
  read_spef -corner $corner $::env(HANDOFF_SPEF_[string toupper $corner])
}

# THE MODE AS SIGN-OFF READS IT
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
foreach sdc $::env(HANDOFF_MODE_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(HANDOFF_OUT)/${level}_$mode.sdc
