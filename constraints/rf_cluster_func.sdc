# CLOCKS
create_clock -name clk -period 1250 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The register-file macro has a typical view only, so its delays carry twice the cells' margin
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Lanes on a path into a partition's select, stall or result inputs, timed under the column
# feedthrough below. A northbound result lane drives both the north partition's input and its lane
# into the band, about 40 fF.
set fast_north {}
foreach range {{0 255} {384 423}} {
  for {set lane [lindex $range 0]} {$lane <= [lindex $range 1]} {incr lane} {
    lappend fast_north $lane
  }
}
set fast_south {}
for {set lane 156} {$lane <= 206} {incr lane} {
  lappend fast_south $lane
}
set_load 40 [get_ports [lmap lane $fast_north {format {feed_north_out[%d]} $lane}]]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival cfg_clk]

# SCHEDULER AND EXECUTION UNITS (clk)
# A select reaches the nearest partition through at least a port buffer and 40 ps of top wire at FF
# (T13), and the farthest through 300 um and a partition's lanes. The 80 ps minimum spares the
# partition the hold buffers that a minimum of 0 put on every select input (about 95 ps at SS in
# R13), and the top adds hold delay where its wire is shorter.
set_input_delay {*}$core -max 900 [get_ports sel_*]
set_input_delay {*}$core -min 80 [get_ports sel_*]
set_input_delay {*}$core -max 630 [get_ports res_*]
set_input_delay {*}$core -min 0 [get_ports res_*]
set_output_delay {*}$core -max 1010 [get_ports opnd_*]
set_output_delay {*}$core -min 0 [get_ports opnd_*]

# BROADCAST FEEDTHROUGH (clk)
set_input_delay {*}$core -max 350 [get_ports bcast_in_*]
set_input_delay {*}$core -min 0 [get_ports bcast_in_*]
set_output_delay {*}$core -max 660 [get_ports bcast_out_*]
set_output_delay {*}$core -min 0 [get_ports bcast_out_*]

# COLUMN FEEDTHROUGH (clk)
# Each lane is a top wire that crosses the partition. Half a cycle on either side leaves 210 ps for
# the crossing, which some lanes need for top paths of a whole cycle.
set_input_delay {*}$core -max 500 [get_ports feed_*_in*]
set_input_delay {*}$core -min 0 [get_ports feed_*_in*]
set_output_delay {*}$core -max 500 [get_ports feed_*_out*]
set_output_delay {*}$core -min 0 [get_ports feed_*_out*]

# Lanes on a path into a partition's select, stall or result inputs get 70 ps for the crossing,
# because those inputs leave the top 130 to 350 ps in all (T13 after the tree: -110 ps on the south
# row's selects, -91 ps on the north row's result tags with 101 ps in the lanes). Northbound these
# are the results' data [255:0] and their valids and tags [423:384], southbound the selects and
# stall [206:156].
set_input_delay {*}$core -max 600 [get_ports [lmap lane $fast_north {format {feed_north_in[%d]} $lane}]]
set_output_delay {*}$core -max 540 [get_ports [lmap lane $fast_north {format {feed_north_out[%d]} $lane}]]
set_input_delay {*}$core -max 600 [get_ports [lmap lane $fast_south {format {feed_south_in[%d]} $lane}]]
set_output_delay {*}$core -max 540 [get_ports [lmap lane $fast_south {format {feed_south_out[%d]} $lane}]]

# MISS LANES AND MAIN-FILE READS (clk)
set_input_delay {*}$core -max 350 [get_ports {grant_* ret_*}]
set_input_delay {*}$core -min 0 [get_ports {grant_* ret_*}]
set_output_delay {*}$core -max 1010 [get_ports {miss_* slice_data*}]
set_output_delay {*}$core -min 0 [get_ports {miss_* slice_data*}]

# STALL, RESET AND CONTROL (clk)
set_input_delay {*}$core -max 750 [get_ports stall]
set_input_delay {*}$core -min 0 [get_ports stall]
set_input_delay {*}$core -max 350 [get_ports {rst_n rc_flush cluster_id*}]
set_input_delay {*}$core -min 0 [get_ports {rst_n rc_flush cluster_id*}]
set_output_delay {*}$core -max 1010 [get_ports {stall_req idle}]
set_output_delay {*}$core -min 0 [get_ports {stall_req idle}]

# SCAN (chain 0 on clk, chain 1 on cfg_clk)
set_input_delay {*}$core -max 500 [get_ports {scan_en scan_in[0]}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in[0]}]
set_output_delay {*}$core -max 500 [get_ports {scan_out[0]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0]}]
set_input_delay {*}$ring -max 4000 [get_ports {scan_in[1]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[1]}]
set_output_delay {*}$ring -max 4000 [get_ports {scan_out[1]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[1]}]

# CONFIGURATION RING (cfg_clk)
set ring_inputs [get_ports {cfg_shift cfg_update cfg_capture cfg_in}]
# The ring reset comes straight from the top's ring reset synchronizer, so its budget is 600 ps; it
# also reaches the core clock at the ring reset's own synchronizer (u_ring.u_capture.u_ring_reset_sync),
# which the bound between the clocks below holds to one core period
set_input_delay {*}$ring -max 600 [get_ports cfg_rst_n]
set_input_delay {*}$ring -min 0 [get_ports cfg_rst_n]
set_input_delay {*}$ring -max 4000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 4000 [get_ports cfg_out]
set_output_delay {*}$ring -min 0 [get_ports cfg_out]

# CLOCK CROSSINGS
# Core to ring: status and acknowledge toggles land on two-flop synchronizers, so only the transfer time is bounded
set_max_delay -ignore_clock_latency 1250 -from [get_clocks clk] -to [get_clocks cfg_clk]
# Core to ring: a synchronizer's first stage has no hold relation to the launching clock
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
# Ring to core: enables and the update toggle land on two-flop synchronizers, held fields are stable when read
set_max_delay -ignore_clock_latency 1250 -from [get_clocks cfg_clk] -to [get_clocks clk]
# Ring to core: a synchronizer's first stage has no hold relation to the launching clock
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
