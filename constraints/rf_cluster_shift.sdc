# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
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

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival cfg_clk]

# CORE PORTS AND SCAN CHAIN 0 (clk)
# scan_en is left free, so that its paths to the scan flops' and clock gates' enables are timed at
# the shift mode's period with the same budget as the other core inputs. Its paths to the ring chain
# and the ring's clock gates, which cfg_clk clocks, fall under the bound between the clocks below,
# which that budget cannot meet, and have no hold check (listed in signoff/pending)
set core_inputs [get_ports {sel_* res_* bcast_in_* feed_*_in* grant_* ret_* stall rst_n rc_flush cluster_id* scan_en scan_in[0]}]
set core_outputs [get_ports {opnd_* bcast_out_* feed_*_out* miss_* slice_data* stall_req idle scan_out[0]}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
# The top's select wires are as long in shift as in operation (see the functional SDC)
set_input_delay {*}$core -min 80 [get_ports sel_*]
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# RING PORTS AND SCAN CHAIN 1 (cfg_clk)
set ring_inputs [get_ports {cfg_shift cfg_update cfg_capture cfg_in scan_in[1]}]
# The ring reset comes straight from the top's ring reset synchronizer, so its budget is 600 ps; it
# also reaches the core clock at the ring reset's own synchronizer (u_ring.u_capture.u_ring_reset_sync),
# which the bound between the clocks below holds to one core period
set_input_delay {*}$ring -max 600 [get_ports cfg_rst_n]
set_input_delay {*}$ring -min 0 [get_ports cfg_rst_n]
set ring_outputs [get_ports {cfg_out scan_out[1]}]
set_input_delay {*}$ring -max 4000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 4000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# CLOCK CROSSINGS
# Core to ring: status and acknowledge toggles land on two-flop synchronizers, so only the transfer time is bounded
set_max_delay -ignore_clock_latency 1250 -from [get_clocks clk] -to [get_clocks cfg_clk]
# Core to ring: a synchronizer's first stage has no hold relation to the launching clock
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
# Ring to core: enables and the update toggle land on two-flop synchronizers, held fields are stable when read
set_max_delay -ignore_clock_latency 1250 -from [get_clocks cfg_clk] -to [get_clocks clk]
# Ring to core: a synchronizer's first stage has no hold relation to the launching clock
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
