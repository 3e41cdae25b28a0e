# Pompeii-RF cluster partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 52000                      # twice the planned 26,000 cells of one partition

[timing]
max_delay_ns = 1.25                # crossings and asynchronous inputs within one core period

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.010, 0.040]

[limits]
ir_drop_pct = 0.6                  # 0.75% at 1.25 times full load, the partition's share of 3%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
corner = "SS"
macro_mw.fakeregfile_64x64 = 2.5   # a read and a write every cycle

[[goal]]
figure = "die_area_um2"            # outline at 50% starting utilization with the late bypass capture (about 118 um square)
max = 14500
