# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# MESH SIZES
# Sized for the top's share of the drop budget at full load, see the power grid notes. A
# strap wider than 1 um needs 1 um to its neighbour, and M8 is at most 2 um wide.
set m8_width 1.6
set m9_width 2.88
set m9_pitch 8.0
set wide_spacing 1.0

# PARTITION STRAPS
# The partitions' supply pins are M6 straps. The M8 straps run over the partitions too and
# lie in the gaps between the M6 straps, so that a via stack from each M9 crossing reaches
# every M6 strap without meeting M8 of the other net. Their pitch and offset follow from the
# partition's straps.
set master [[ord::get_db] findMaster rf_cluster]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m6_straps {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "M6"} {
        lappend m6_straps [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] [$mterm getName]]
      }
    }
  }
}
set m6_straps [lsort -real -index 0 $m6_straps]
set vdd_straps [lsearch -all -inline -index 2 $m6_straps VDD]
if {[llength $vdd_straps] < 2 || [llength [lsearch -all -index 2 $m6_straps VSS]] < 2} {
  utl::error FLW 20 "rf_cluster has too few M6 supply straps for a periodic grid"
}
set period [expr {[lindex $vdd_straps 1 0] - [lindex $vdd_straps 0 0]}]

# Gaps between consecutive M6 straps within one period, from the first VDD strap on
set first [lsearch -exact $m6_straps [lindex $vdd_straps 0]]
set period_end [expr {[lindex $vdd_straps 0 0] + $period}]
set gaps {}
for {set index $first} {$index + 1 < [llength $m6_straps]} {incr index} {
  set low [lindex $m6_straps $index 1]
  set high [lindex $m6_straps [expr {$index + 1}] 0]
  if {$low >= $period_end} {
    break
  }
  lappend gaps [list $low $high [expr {$high - $low}]]
}
set margin 0.25
set gaps [lsort -real -decreasing -index 2 $gaps]
if {[llength $gaps] >= 2 && [lindex $gaps 1 2] >= $m8_width + 2 * $margin} {
  lassign [lindex $gaps 0] low high
  set vdd_centre [expr {($low + $high) / 2}]
  lassign [lindex $gaps 1] low high
  set vss_centre [expr {($low + $high) / 2}]
} elseif {[lindex $gaps 0 2] >= 2 * $m8_width + $wide_spacing + 2 * $margin} {
  lassign [lindex $gaps 0] low high
  set vdd_centre [expr {($low + $high - $m8_width - $wide_spacing) / 2}]
  set vss_centre [expr {$vdd_centre + $m8_width + $wide_spacing}]
} else {
  utl::error FLW 21 "the gaps between the rf_cluster M6 straps leave no room for $m8_width um M8 straps"
}
set m8_spacing [expr {fmod($vss_centre - $vdd_centre + 2 * $period, $period) - $m8_width}]

# The M8 straps of every copy must fall on the same lattice. A gap holds no M6 strap, so a
# copy may see the VDD and VSS straps swapped.
set core_y0 [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set lattice {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $master} {
    continue
  }
  set y [expr {[lindex [$inst getLocation] 1] / double($dbu)}]
  set phases {}
  foreach centre [list $vdd_centre $vss_centre] {
    lappend phases [format %.3f [expr {fmod($y + $centre - $core_y0 + 100 * $period, $period)}]]
  }
  if {$lattice eq ""} {
    set lattice $phases
    set m8_offset [lindex $phases 0]
  } elseif {[lsort $phases] ne [lsort $lattice]} {
    utl::error FLW 23 "[$inst getName] puts its M8 gaps at $phases, not at $lattice as the other copies"
  }
}
utl::info FLW 22 [format "partition M6 straps every %.3f um, M8 VDD at %.3f and VSS at %.3f um above each copy's origin" \
  $period $vdd_centre $vss_centre]

# TOP GRID
# Rails in the top's own rows reach the mesh through M5 straps and via stacks to M8, so that
# M6 and M7 stay free for signals.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 0.3
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing $m8_spacing \
  -pitch $period -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] \
  -pitch $m9_pitch -offset 0.5

# The kit's deck needs wider cut spacing than pdngen's default arrays: 0.08 um on V5 to V7
# and 0.114 um on V8.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.08 -max_rows 2
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# PARTITION CONNECTIONS
# Each stack from M6 to M9 is two cuts wide, so that the M7 pads of its M6-to-M7 and M7-to-M8
# vias (about 0.40 um) stay under M7's maximum width of 0.64 um. The grid's finishing script puts
# four such stacks across each M9 crossing, eight cuts in all, for the drop.
define_pdn_grid -name partition -macro -cells rf_cluster -voltage_domains CORE \
  -halo {0 0 0 0} -grid_over_pg_pins
add_pdn_connect -grid partition -layers {M6 M9} -cut_pitch 0.114 -max_columns 2
