# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival cfg_clk]

# CORE CLOCK PORTS
# scan_en is left free, so that its paths to the scan flops' and clock gates' enables are timed at
# the shift mode's period with the same budget as the other core inputs. Its paths to the odd chains
# and the clock gates that cfg_clk clocks fall under the bound between the clocks below, which that
# budget cannot meet, and have no hold check (listed in signoff/pending)
set core_inputs [get_ports {sel_* res_* rst_n scan_en}]
set core_outputs [get_ports {stall opnd_*}]
set_input_delay {*}$core_clock -max 4000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 4000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# RING CLOCK PORTS
set ring_inputs [get_ports {cfg_rst_n cfg_shift cfg_update cfg_capture cfg_in}]
set_input_delay {*}$ring_clock -max 4000 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 4000 [get_ports cfg_out]
set_output_delay {*}$ring_clock -min 0 [get_ports cfg_out]

# SCAN CHAINS
# Even chains are clocked by clk and odd chains by cfg_clk.
set core_scan_in {}
set ring_scan_in {}
set core_scan_out {}
set ring_scan_out {}
for {set chain 0} {$chain < 14} {incr chain} {
  if {$chain % 2 == 0} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
  } else {
    lappend ring_scan_in [get_ports "scan_in\[$chain\]"]
    lappend ring_scan_out [get_ports "scan_out\[$chain\]"]
  }
}
set_input_delay {*}$core_clock -max 4000 $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_input_delay {*}$ring_clock -max 4000 $ring_scan_in
set_input_delay {*}$ring_clock -min 0 $ring_scan_in
set_output_delay {*}$core_clock -max 4000 $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out
set_output_delay {*}$ring_clock -max 4000 $ring_scan_out
set_output_delay {*}$ring_clock -min 0 $ring_scan_out

# CLOCK CROSSINGS
# Ring to core: cluster enables pass two-flop synchronizers and the other fields wait for
# a synchronized update toggle, so the path is bounded to one core period without a hold check.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
# Ring to core, hold side of the bound above.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
# Core to ring: counter snapshots are read under a synchronized capture acknowledge, so the
# path is bounded to one core period without a hold check.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
# Core to ring, hold side of the bound above.
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
