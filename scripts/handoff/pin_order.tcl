read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# PLACED PINS
# One line a pin shape, in microns from the die's lower left corner
set die [$block getDieArea]
set x0 [$die xMin]
set y0 [$die yMin]
set out [open $::env(HANDOFF_PIN_ORDER) w]
puts $out [format "die %s %.3f %.3f" [$block getName] [expr {([$die xMax] - $x0) / $dbu}] [expr {([$die yMax] - $y0) / $dbu}]]
set shapes 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $out [format "pin %s %s %s %s %.3f %.3f %.3f %.3f" [$bterm getName] [$bterm getIoType] [$bterm getSigType] \
        [[$box getTechLayer] getName] [expr {([$box xMin] - $x0) / $dbu}] [expr {([$box yMin] - $y0) / $dbu}] \
        [expr {([$box xMax] - $x0) / $dbu}] [expr {([$box yMax] - $y0) / $dbu}]]
      incr shapes
    }
  }
}
close $out
if {$shapes == 0} {
  utl::error FLW 1210 "[$block getName] has no placed pins"
}
utl::info FLW 1211 "$shapes pin shapes of [llength [$block getBTerms]] pins written to $::env(HANDOFF_PIN_ORDER)"
