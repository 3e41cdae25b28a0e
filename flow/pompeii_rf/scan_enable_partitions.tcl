# PARTITION SCAN ENABLES
# scan_en reaches each partition's scan_en pin through a buffer of its own beside the pin, driven
# from the port buffer's net, and not through the scan-enable tree of the top's own flops: that
# tree groups its loads by instance location, which for a partition is its lower-left corner, so
# its leaves carried the partitions' pins across the die. In shift, these pins end the top's
# longest scan_en paths (signoff/pending), so their branches are kept short.

# The port buffer's net, which the tree and the partition buffers hang on
proc partition_scan_enable_root {} {
  set block [ord::get_db_block]
  set net [[$block findBTerm scan_en] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [[lindex [scan_signal_iterms $inst OUTPUT] 0] getNet]
    }
  }
  return $net
}

# Takes every partition's scan_en pin off its net before the tree is built, and removes the buffers
# (of the placer's repair) that then drive nothing; returns the pins. Each pin's net must lead back
# to the scan_en port through buffers only.
proc partition_scan_enables_detach {} {
  set block [ord::get_db_block]
  set port [$block findBTerm scan_en]
  set pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm scan_en]
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
    set trace $net
    while {[llength [$trace getBTerms]] == 0} {
      set driver [scan_net_driver $trace]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        utl::error FLW 160 "[$inst getName]/scan_en does not lead back to scan_en through buffers"
      }
      set trace [[lindex [scan_signal_iterms [$driver getInst] INPUT] 0] getNet]
    }
    if {[lsearch -exact [$trace getBTerms] $port] < 0} {
      utl::error FLW 160 "[$inst getName]/scan_en does not lead back to scan_en through buffers"
    }
    $iterm disconnect
    scan_remove_dead_driver $net
    lappend pins $iterm
  }
  if {[llength $pins] == 0} {
    utl::error FLW 161 "no partition scan_en pin found"
  }
  return $pins
}

# Gives each pin a buffer just outside the partition's edge at the pin, on the root net
proc partition_scan_enables_attach {pins master_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 162 "no cell $master_name"
  }
  set root [partition_scan_enable_root]
  foreach iterm $pins {
    set inst [$iterm getInst]
    set name "scan_enable_[$inst getName]"
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_out"]
    [lindex [scan_signal_iterms $buffer OUTPUT] 0] connect $net
    $iterm connect $net
    [lindex [scan_signal_iterms $buffer INPUT] 0] connect $root
    set pin [$iterm getBBox]
    set box [$inst getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    # Outside the edge that the pin lies on
    if {[$pin yMax] >= [$box yMax]} {
      set y [expr {[$box yMax] + round(0.3 * $dbu)}]
    } elseif {[$pin yMin] <= [$box yMin]} {
      set y [expr {[$box yMin] - [$master getHeight] - round(0.3 * $dbu)}]
    } elseif {[$pin xMax] >= [$box xMax]} {
      set x [expr {[$box xMax] + round(0.3 * $dbu)}]
    } else {
      set x [expr {[$box xMin] - [$master getWidth] - round(0.3 * $dbu)}]
    }
    scan_place $buffer [list $x $y]
    utl::info FLW 163 [format "Scan enable: %s drives %s/scan_en from (%.1f, %.1f) um" $name \
      [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}
