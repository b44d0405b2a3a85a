# ------------------------------------------------------------------------
# eqf-ram128.limits.toml  Limits of the derivative with three 256x128 SRAMs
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

# The specification takes each 256x64 SRAM at 3 mW. A 256x128 stores and moves
# the bits of two, so each is taken at 6 mW: the same 18 mW in all, with the
# current of two old SRAMs drawn through one macro's supply pins
[power]
macro_mw.fakeram_256x128 = 6.0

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

# Outline fixed at RTL freeze: a rectangle 1.4 times as wide as it is high at
# 56% starting utilization gave a core of 165.186 x 117.990 um and a die of
# 167.346 x 120.150 um (20,106.6 um^2). The derivative keeps that outline.
[[goal]]
figure = "die_area_um2"
max = 20107

# Power on the workload at TT: release 1.2's 33.72 mW, less half of its
# 2.58 mW of SRAM clock pulses (three SRAMs of twice the width take half the
# pulses of six, at the same energy per edge in the SRAM's view), less three
# SRAMs' leakage (0.129 mW each in the view), plus about 0.5 mW for the wider
# line buffer registers and the longer wires of a new floorplan
[[goal]]
figure = "power_mw"
max = 32.6
