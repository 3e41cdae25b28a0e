set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# NOTCH
# The scheduler sits in the notch, so nothing of the top may land there: no rows, a hard
# placement blockage and an obstruction on every routing and cut layer. The row whose top edge
# is the notch's lower edge ends at the notch too: its top rail would run along that edge, where
# the obstruction stops every strap short of it, and would be fed from the west end alone (in T6
# the ground rail there dropped 102 mV at its east end).
lassign $::env(NOTCH_AREA) notch_x0 notch_y0 notch_x1 notch_y1
set notch [list [expr {round($notch_x0 * $dbu)}] [expr {round($notch_y0 * $dbu)}] \
                [expr {round($notch_x1 * $dbu)}] [expr {round($notch_y1 * $dbu)}]]
lassign $notch nx0 ny0 nx1 ny1

foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] < $ny0 || [$box yMin] >= $ny1 || [$box xMax] <= $nx0} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set sites [expr {($nx0 - [lindex $origin 0]) / $spacing}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $spacing
  }
}

odb::dbBlockage_create $block $nx0 $ny0 $nx1 $ny1
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    odb::dbObstruction_create $block $layer $nx0 $ny0 $nx1 $ny1
  }
}

# PARTITIONS
# u_cluster0 to u_cluster2 form the south row from west to east, u_cluster3 to u_cluster5
# the north row. Every copy keeps R0, so its results and operands face south.
lassign $::env(PARTITION_ORIGIN) origin_x origin_y
lassign $::env(PARTITION_CHANNEL) channel_x channel_y
set first_row [lindex [$block getRows] 0]
lassign [$first_row getOrigin] row_x0 row_y0
set site_grid [$first_row getSpacing]
set row_grid [[$first_row getSite] getHeight]

# x also keeps the partition's pins on the top's vertical tracks up to M7
set track_grid 1
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getDirection] eq "VERTICAL" && [$layer getRoutingLevel] <= 7} {
    set pitch [$layer getPitchX]
    set divisor $track_grid
    set remainder $pitch
    while {$remainder} {
      lassign [list $remainder [expr {$divisor % $remainder}]] divisor remainder
    }
    set track_grid [expr {$track_grid / $divisor * $pitch}]
  }
}

for {set index 0} {$index < 6} {incr index} {
  set inst [$block findInst u_cluster$index]
  if {$inst eq "NULL"} {
    utl::error FLW 1 "u_cluster$index is missing from the netlist"
  }
  set master [$inst getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  set column [expr {$index % 3}]
  set row [expr {$index / 3}]
  set x [expr {$origin_x + $column * ($width + $channel_x)}]
  set y [expr {$origin_y + $row * ($height + $channel_y)}]
  set x_dbu [expr {round($x * $dbu)}]
  set y_dbu [expr {round($y * $dbu)}]
  if {($x_dbu - $row_x0) % $site_grid || ($y_dbu - $row_y0) % $row_grid || $x_dbu % $track_grid} {
    utl::error FLW 2 "u_cluster$index at ($x, $y) is off the placement and track grid"
  }
  if {$x + $width > $notch_x1 || ($y + $height > $notch_y0)} {
    utl::error FLW 3 "u_cluster$index does not fit the outline below the band"
  }
  place_macro -macro_name u_cluster$index -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

set north_top [expr {[[[$block findInst u_cluster3] getBBox] yMax] / double($dbu)}]
set east_edge [expr {[[[$block findInst u_cluster2] getBBox] xMax] / double($dbu)}]
utl::info FLW 4 [format "band %.2f um, channels %.3f and %.2f um, east strip %.3f um" \
  [expr {$notch_y0 - $north_top}] $channel_x $channel_y [expr {$notch_x1 - $east_edge}]]
if {$channel_x > 12 || $channel_y > 12} {
  utl::error FLW 5 "channels wider than 12 um"
}

# CHANNELS
# Soft blockages keep the placer's clusters of top logic out of the channels between and
# beside the partitions, which the broadcast, select and crossbar nets need for routing.
# Port buffers, repeaters and legalization may still use the rows there.
set west [[$block findInst u_cluster0] getBBox]
set east [[$block findInst u_cluster5] getBBox]
set south_y [[[$block findInst u_cluster0] getBBox] yMin]
set north_y [[[$block findInst u_cluster3] getBBox] yMax]
set core [$block getCoreArea]
set channels [list [list [$core xMin] $south_y [$west xMin] $north_y] \
                   [list [$east xMax] $south_y [$core xMax] $north_y]]
for {set column 0} {$column < 2} {incr column} {
  set left [[$block findInst u_cluster$column] getBBox]
  set right [[$block findInst u_cluster[expr {$column + 1}]] getBBox]
  lappend channels [list [$left xMax] $south_y [$right xMin] $north_y]
}
lappend channels [list [$west xMin] [[[$block findInst u_cluster0] getBBox] yMax] \
                       [$east xMax] [[[$block findInst u_cluster3] getBBox] yMin]]
foreach channel $channels {
  set blockage [odb::dbBlockage_create $block {*}$channel]
  $blockage setSoft
}

# PARTITION M6 OBSTRUCTION
# The global router blocks the layer above each obstruction of a macro, so the partition's M6
# obstruction would also take M7, the top's only routing layer over the partitions. The flow reads
# the partition's LEF without it, and the same rectangles become obstructions of the top here,
# which block M6 alone.
set lef [open $::env(RF_CLUSTER_LEF)]
set lef_text [read $lef]
close $lef
if {![regexp {\n  OBS\n.*?    LAYER M6 ;\n((?:     RECT [^\n]*\n)+)} $lef_text -> m6_rects]} {
  utl::error FLW 6 "$::env(RF_CLUSTER_LEF) has no M6 obstruction"
}
set m6 [$tech findLayer M6]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [$inst getOrient] ne "R0"} {
    continue
  }
  lassign [$inst getLocation] inst_x inst_y
  foreach {-> x0 y0 x1 y1} [regexp -all -inline {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $m6_rects] {
    odb::dbObstruction_create $block $m6 [expr {$inst_x + round($x0 * $dbu)}] [expr {$inst_y + round($y0 * $dbu)}] \
      [expr {$inst_x + round($x1 * $dbu)}] [expr {$inst_y + round($y1 * $dbu)}]
  }
}

# ROOT CLOCK GATES
# Each of the six root gates drives a partition's clock pin, across the channel. As ICGx1 (the
# RTL's clock-gate cell), the gate of u_cluster5 gave that pin 517 ps of slew and 585 ps of
# arrival at SS in T7, and the partition's first clock buffer then took 148 ps in flat timing,
# which the partition's views do not model. On T7's parasitics ICGx4 gave 187 ps and 446 ps.
set root_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
set roots 0
foreach inst [$block getInsts] {
  if {[string match {u_enable.gen_root*.u_root_gate.u_icg} [$inst getName]]} {
    if {$root_master eq "NULL" || ![$inst swapMaster $root_master]} {
      utl::error FLW 30 "[$inst getName] could not take ICGx4_ASAP7_75t_R"
    }
    incr roots
  }
}
if {$roots != 6} {
  utl::error FLW 31 "found $roots root clock gates, not 6"
}

# SCAN FLOPS
source $::env(RF_FLOW_COMMON)/scan_swap.tcl
