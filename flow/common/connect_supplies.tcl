# SUPPLY CONNECTIONS OF HELD CELLS
# global_connect passes over cells marked do-not-touch, so the feedthrough buffers of R14, held
# from their placement on, reached the routed database with their supply pins open. The pins are
# joined here with the hold lifted for the call, and the database is written back in place.
read_db $::env(RF_CONNECT_DB)
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}
source $::env(RF_FLOW_COMMON)/global_connect.tcl
foreach inst $held {
  $inst setDoNotTouch 1
}
set open 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open
    }
  }
}
if {$open > 0} {
  utl::error FLW 940 "$open supply pins still open"
}
utl::info FLW 941 "[llength $held] held cells, every supply pin connected"
write_db $::env(RF_CONNECT_DB)
