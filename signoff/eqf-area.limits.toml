# ------------------------------------------------------------------------
# eqf-area.limits.toml  Limits of the block on a smaller outline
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

# Clocks in functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.941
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
[[goal]]
figure = "bench_pixel_pairs_per_cycle"
min = 2.0

# New coefficients within 4,000 cycles of a swath's last pixel
[[goal]]
figure = "bench_coef_latency_cycles"
max = 4000

# Area recovery: the block of release 1.2 (six 256x64 SRAMs, the function of
# release 1.1) on a die of at most 85% of the released 20,106.6 um^2. A core
# 1.4 times as wide as it is high, with the released 1.08 um core margins,
# is then about 152.0 x 108.6 um, and cells and SRAMs that filled 56% of
# the released core at the start fill about 66% of it
[[goal]]
figure = "die_area_um2"
max = 17090

# Power on the workload at TT: the goals of release 1.2, with the same RTL
# and SRAMs, which its layout missed by 0.02 mW; a smaller outline shortens
# the wires and a stitch order that follows the clock tree drops most of
# the hold buffers on the scan paths
[[goal]]
figure = "power_mw"
max = 33.70

[[goal]]
figure = "clock_power_mw"
max = 2.20
