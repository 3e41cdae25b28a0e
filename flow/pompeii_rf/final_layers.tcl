# The platform gives M8 and M9 no resistance, which stops the drop analysis of the final report.
# These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# THE FINISHED PARTITION'S ABSTRACT
# The top is placed and routed against the globally routed partition's abstract, read without its
# M6 obstruction (which the floorplan makes an obstruction of the top), beside an obstruction of
# the whole outline on every layer that the partition routes. The finish stage checks that the
# finished partition's LEF lies within that envelope, with the same pins and size; here the six
# copies take the finished partition's LEF as their master, so that the final database carries the
# abstract of the partition that the GDS holds. A swap keeps each copy's place and every wire.
set db [ord::get_db]
if {[$db findLib rf_cluster] eq "NULL"} {
  read_lef -library $::env(RF_CLUSTER_LEF)
}
set final_lib [$db findLib rf_cluster]
if {$final_lib eq "NULL" || [set final_master [$final_lib findMaster rf_cluster]] eq "NULL"} {
  utl::error FLW 80 "No rf_cluster master read from $::env(RF_CLUSTER_LEF)"
}
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "rf_cluster" || $master eq $final_master} {
    continue
  }
  set location [$inst getLocation]
  if {![$inst swapMaster $final_master] || [$inst getLocation] ne $location} {
    utl::error FLW 81 "[$inst getName] could not take the finished partition's abstract in place"
  }
  incr swapped
}
# The early abstract goes, so that the database holds one master of the name (sign-off's macro
# check compares the first master it finds with the LEF)
foreach lib [$db getLibs] {
  set master [$lib findMaster rf_cluster]
  if {$master ne "NULL" && $master ne $final_master} {
    odb::dbMaster_destroy $master
  }
}
if {[$db findMaster rf_cluster] ne $final_master} {
  utl::error FLW 83 "an early rf_cluster abstract is still in the database"
}
utl::info FLW 82 "$swapped partition copies take the abstract of $::env(RF_CLUSTER_LEF)"
