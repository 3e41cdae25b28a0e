# Functional constraints with 840 ps more setup uncertainty on clk, as if its period were
# cut from 1,250 to 410 ps. Sessions run from the repository root.
source constraints/pompeii_rf_func.sdc
set_clock_uncertainty -setup 880 [get_clocks clk]
