# PORT BUFFERS
# The placer draws a port's buffer towards the middle of its loads, which for a result is
# halfway between its partition and the broadcast register in the band. Each port buffer is
# put back beside its pin, in the strip along that edge, before repair and legalization, so
# that the short branch into the partition stays short.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
lassign $::env(NOTCH_AREA) notch_x0 notch_y0 notch_x1 notch_y1
set notch_x0 [expr {round($notch_x0 * $dbu)}]
set notch_y0 [expr {round($notch_y0 * $dbu)}]

set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {![[$inst getMaster] isCore] || ![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set master [$inst getMaster]
  set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$pin xMin] + [$pin xMax] - [$master getWidth]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax] - [$master getHeight]) / 2}]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
  if {$x + [$master getWidth] > $notch_x0 && $y + [$master getHeight] > $notch_y0} {
    if {[$pin xMax] <= $notch_x0} {
      set x [expr {$notch_x0 - [$master getWidth]}]
    } else {
      set y [expr {$notch_y0 - [$master getHeight]}]
    }
  }
  $inst setLocation $x $y
  incr moved
}
utl::info FLW 42 "$moved port buffers moved beside their pins"
