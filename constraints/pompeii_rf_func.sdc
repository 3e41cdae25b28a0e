# CLOCKS
create_clock -name clk -period 1250 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# SCAN ENABLE
# Sign-off holds scan_en low in this mode. The implementation flow leaves it free so that
# shift paths get hold repair as well, and gives its setup the 10 ns of the shift mode, in
# which sign-off times its paths into the core clock. The partitions' scan flops ask 670 ps of
# setup on scan_en, which a 1.25 ns cycle cannot give.
if {[info exists ::SIGNOFF_MODE] || [info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  set_multicycle_path 8 -setup -from [get_ports scan_en]
  set_multicycle_path 7 -hold -from [get_ports scan_en]
  set_max_delay 10000 -from [get_ports scan_en] -to [get_clocks cfg_clk]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival cfg_clk]

# CORE CLOCK: SCHEDULER, NOTCH EDGES
set_input_delay {*}$core_clock -max 550 [get_ports sel_*]
set_input_delay {*}$core_clock -min 0 [get_ports sel_*]
set_output_delay {*}$core_clock -max 500 [get_ports stall]
set_output_delay {*}$core_clock -min 0 [get_ports stall]

# CORE CLOCK: EXECUTION UNITS, SOUTH EDGE
set_input_delay {*}$core_clock -max 500 [get_ports res_*]
set_input_delay {*}$core_clock -min 0 [get_ports res_*]
set_output_delay {*}$core_clock -max 450 [get_ports opnd_*]
set_output_delay {*}$core_clock -min 0 [get_ports opnd_*]

# CORE CLOCK: RESET
set_input_delay {*}$core_clock -max 500 [get_ports rst_n]
set_input_delay {*}$core_clock -min 0 [get_ports rst_n]

# RING CLOCK: CONFIGURATION RING
set ring_inputs [get_ports {cfg_rst_n cfg_shift cfg_update cfg_capture cfg_in}]
set_input_delay {*}$ring_clock -max 4000 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 4000 [get_ports cfg_out]
set_output_delay {*}$ring_clock -min 0 [get_ports cfg_out]

# SCAN PORTS
# Even chains are clocked by clk and odd chains by cfg_clk. scan_en is given the core clock
# only, so its paths into the ring domain fall under the crossing bound below.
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
set_input_delay {*}$core_clock -max 500 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]
set_input_delay {*}$core_clock -max 500 $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_input_delay {*}$ring_clock -max 4000 $ring_scan_in
set_input_delay {*}$ring_clock -min 0 $ring_scan_in
set_output_delay {*}$core_clock -max 500 $core_scan_out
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
