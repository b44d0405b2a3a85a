# ------------------------------------------------------------------------
# eqf-fast.limits.toml  Limits of the 1.2 GHz speed grade of the flat block
# ------------------------------------------------------------------------

kind = "block"
kit = "asap7"

# Ceiling: twice the planned 52,000 placed cells
cells = 104000

[limits]
ir_drop_pct = 3

# Signals on M1 to M7, power alone on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Each SRAM is taken at 3 mW for the static drop
[power]
macro_mw.fakeram_256x64 = 3.0

# Clocks in functional mode: the speed grade runs the core at 1.2 GHz; the
# fabric clock, the uncertainties and the shift clocks are the block's
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# Clocks in scan shift
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# Port budgets as the specification states them, in ps: the neighbours'
# clock-to-output and wire delays do not shrink with the faster clock
# Pixel stream inputs
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.425]

# Coefficient outputs
[[timing.port]]
name = "coef_*"
modes = ["func"]
output_ns = [0.0, 0.375]

# AHB-Lite
[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hreadyout", "hresp", "hrdata*"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

# Sustained throughput: one pixel pair per lane every cycle, at two lanes
# (2.4 Gpixel/s at 1.2 GHz)
[[goal]]
figure = "bench_pixel_pairs_per_cycle"
min = 2.0

# New coefficients within 4,000 cycles of a swath's last pixel
[[goal]]
figure = "bench_coef_latency_cycles"
max = 4000

# Outline fixed at RTL freeze: a rectangle 1.4 times as wide as it is high at
# 56% starting utilization gave a core of 165.186 x 117.990 um and a die of
# 167.346 x 120.150 um (20,106.6 um^2). The block may not grow past it.
[[goal]]
figure = "die_area_um2"
max = 20107

# Power on the workload at TT: release 1.2's 15.72 mW above the SRAMs' fixed
# 18 mW (33.72 mW at 1.0625 GHz) scaled by the clock to 17.76 mW, plus about
# 1.2 mW for the faster cells and the larger tree that the shorter period needs
[[goal]]
figure = "power_mw"
max = 37.0
