# Zaratite-SVT release 1.5 limits: the standard grade's targets at lower power,
# laid out again in the 1.1 outline with the 1.1 pins in their order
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

# Outline frozen with the RTL: 2266.11 x 1510.74 um, 3:2, 53.1% of the core
[[goal]]
figure = "die_area_um2"
min = 3420000
max = 3427000

# Power while fitting: the workload's window from the end of event 1 to the
# end of event 27 (8,554 cycles, 1,222 fits), 25% below the 39.1 mW that the
# standard grade draws there
[[goal]]
figure = "power_mw"
max = 29.4

# The standard grade's slot: the 1.1 pins, pin order and outline
[frozen]
keep = ["pins", "pin_order", "outline"]
