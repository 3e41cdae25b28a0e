# PARTITION OBSTRUCTIONS
# The partition's obstructions become obstructions of the top on each routing layer. They are read
# from RF_CLUSTER_OBS_LEF, the partition's routing envelope (the whole outline on every layer that
# the partition routes, scripts/envelope_lef.py), when it is given, and from the partition's LEF
# otherwise. The flow's copy of the LEF lacks M6 (see the floorplan), and views written before the
# partition was routed obstruct less than the routed partition does.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
if {[info exists ::env(RF_CLUSTER_OBS_LEF)] && $::env(RF_CLUSTER_OBS_LEF) ne ""} {
  set ::env(RF_CLUSTER_LEF) $::env(RF_CLUSTER_OBS_LEF)
}
utl::info FLW 64 "Partition obstructions from $::env(RF_CLUSTER_LEF)"
set lef [open $::env(RF_CLUSTER_LEF)]
set lef_text [read $lef]
close $lef
if {![regexp {\n  OBS\n(.*?)\n  END\n} $lef_text -> obstruction_text]} {
  utl::error FLW 60 "$::env(RF_CLUSTER_LEF) has no obstructions"
}

set rects {}
set layer ""
foreach line [split $obstruction_text "\n"] {
  if {[regexp {LAYER\s+(\S+)\s+;} $line -> layer_name]} {
    set layer [$tech findLayer $layer_name]
    if {$layer ne "NULL" && [$layer getType] ne "ROUTING"} {
      set layer ""
    }
  } elseif {$layer ne "" && [regexp {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
    lappend rects [list $layer [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  }
}
if {[llength $rects] == 0} {
  utl::error FLW 61 "No routing-layer obstruction in $::env(RF_CLUSTER_LEF)"
}

set count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[$inst getOrient] ne "R0"} {
    utl::error FLW 62 "[$inst getName] is not in R0"
  }
  lassign [$inst getLocation] inst_x inst_y
  foreach rect $rects {
    lassign $rect layer x0 y0 x1 y1
    odb::dbObstruction_create $block $layer [expr {$inst_x + $x0}] [expr {$inst_y + $y0}] \
      [expr {$inst_x + $x1}] [expr {$inst_y + $y1}]
    incr count
  }
}
utl::info FLW 63 "$count partition obstructions added to the top"
