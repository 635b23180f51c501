# Zaratite-SVT compact derivative limits: the standard grade's function, clocks,
# port budgets and modes, with five two-port 512x16 hit stores in place of the
# 512x32 ones (a hit store word holds one 16-bit hit) on an outline of its own
kind = "block"
kit = "ihp-sg13g2"
cells = 55000                      # ceiling: twice the 27,400 synthesized at WINDOW_DEPTH 16

# Clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.317
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["aclk"]
modes = ["func"]
period_ns = 16.634
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Port budgets by interface, functional mode
[[timing.port]]
name = ["road_*"]
modes = ["func"]
input_ns = [0.0, 5.41]             # 65%
output_ns = [0.0, 5.41]

[[timing.port]]
name = ["hit*"]
modes = ["func"]
input_ns = [0.0, 3.743]            # 45%
output_ns = [0.0, 3.743]

[[timing.port]]
name = ["track_*"]
modes = ["func"]
input_ns = [0.0, 3.33]             # 40%
output_ns = [0.0, 3.33]

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 8.317]            # half the aclk period
output_ns = [0.0, 8.317]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 4.159]            # half the clk period
output_ns = [0.0, 4.159]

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

# Outline of its own: 3:2, 53% of the core at the derivative's freeze, with
# the macros counted. Five 402.61 x 219.77 um stores, the map and two banks
# make 0.822 mm2 of macros; with 0.640 to 0.645 mm2 of cells at their scan
# area (releases 1.0 and 1.2 counted that way, less the ties that 16-bit
# stores do not need) the die is about 2,785,000 to 2,798,000 um2, about
# 2,045 x 1,363 um. The band allows about 1% either way.
[[goal]]
figure = "die_area_um2"
min = 2770000
max = 2826000
