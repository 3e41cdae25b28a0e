# SCAN FLOP SWAP
# odb swaps masters only between cells with the same pins, so each scan twin is a new instance that
# takes over the nets, place and name of the plain flop. SI and SE stay open until stitching.
set block [ord::get_db_block]
set db [ord::get_db]
set swapped 0
set twin_counts [dict create]
set reset_synchronizer_flops {}

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  # Reset synchronizers keep their asynchronous flops, which have no scan twin, and stay out of the chains
  if {[string match DFFASRHQN* $master_name] && [string match *_reset.* [$inst getName]]} {
    lappend reset_synchronizer_flops [$inst getName]
    continue
  }
  if {![regexp {^DFF([HL])QN(x\d+)(_ASAP7_75t_\w+)$} $master_name -> edge drive flavour]} {
    if {[regexp {^(DFF|DHL|DLL|ASYNC)} $master_name]} {
      utl::error FLW 930 "[$inst getName] is a $master_name, which has no scan twin"
    }
    continue
  }
  set twin [$db findMaster SDF${edge}${drive}${flavour}]
  if {$twin eq "NULL"} {
    utl::error FLW 931 "No scan twin SDF${edge}${drive}${flavour} for [$inst getName]"
  }

  set name [$inst getName]
  set scan_inst [odb::dbInst_create $block $twin "${name}_scan"]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  lassign [$inst getLocation] x y
  $scan_inst setLocation $x $y
  $scan_inst setOrient [$inst getOrient]
  if {[$inst getPlacementStatus] ne "NONE"} {
    $scan_inst setPlacementStatus [$inst getPlacementStatus]
  }
  odb::dbInst_destroy $inst
  $scan_inst rename $name

  dict incr twin_counts [$twin getName]
  incr swapped
}

if {$swapped == 0} {
  utl::error FLW 932 "No plain flip-flop found to swap for scan"
}
dict for {master_name count} $twin_counts {
  utl::info FLW 933 "Scan swap: $count flip-flops now $master_name"
}
if {[llength $reset_synchronizer_flops] > 0} {
  utl::info FLW 934 "Scan swap: [llength $reset_synchronizer_flops] reset synchronizer flip-flops left without scan: $reset_synchronizer_flops"
}
