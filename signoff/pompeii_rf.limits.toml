# Pompeii-RF top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 30000                      # twice the planned 15,000 cells of the top's own logic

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

[[timing.port]]
name = ["sel_*"]
modes = ["func"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 0.50]

[[timing.port]]
name = ["opnd_*"]
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["stall"]
modes = ["func"]
output_ns = [0.0, 0.50]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]                # every port in scan shift, as the ring
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0, 40]                # scan and any port not named above
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[limits]
ir_drop_pct = 1.8                  # 2.25% at 1.25 times full load, the top's share of 3%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"

[[goal]]
figure = "bench_issues_per_cycle"  # FIGURE issues_per_cycle of the full-load workload
min = 12.0

[[goal]]
figure = "bench_reads_per_cycle"   # FIGURE reads_per_cycle of the full-load workload
min = 24.0

[[goal]]
figure = "die_area_um2"            # bounding box of the L: six partitions at 50% starting utilization, channels of at most 12 um, band and strips
max = 132000
