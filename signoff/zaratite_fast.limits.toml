# Zaratite-SVT faster grade limits: the block's function, outline and pins,
# closed 10% faster than the standard grade (8.317 / 1.1 = 7.561 ns)
kind = "block"
kit = "ihp-sg13g2"
cells = 55000                      # ceiling: twice the 27,400 synthesized at WINDOW_DEPTH 16

# Clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 7.561                  # 132.26 MHz
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["aclk"]
modes = ["func"]
period_ns = 15.122                 # half rate, synchronous
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Port budgets by interface, functional mode: the standard grade's shares of
# the cycle, rounded up
[[timing.port]]
name = ["road_*"]
modes = ["func"]
input_ns = [0.0, 4.915]            # 65%
output_ns = [0.0, 4.915]

[[timing.port]]
name = ["hit*"]
modes = ["func"]
input_ns = [0.0, 3.403]            # 45%
output_ns = [0.0, 3.403]

[[timing.port]]
name = ["track_*"]
modes = ["func"]
input_ns = [0.0, 3.025]            # 40%
output_ns = [0.0, 3.025]

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 7.561]            # half the aclk period
output_ns = [0.0, 7.561]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 3.781]            # half the clk period
output_ns = [0.0, 3.781]

# Port budgets, scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 20.0]             # half the shift period
output_ns = [0.0, 20.0]

# Drivers and loads, every port and mode
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[goal]]
figure = "bench_cycles_per_fit"
max = 7.0

# The standard grade's outline: 2266.11 x 1510.74 um, 3:2
[[goal]]
figure = "die_area_um2"
min = 3420000
max = 3427000
