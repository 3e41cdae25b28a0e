source $::env(RF_FLOW_COMMON)/macro_clocks.tcl

detach_macro_clocks {rclk wclk}
