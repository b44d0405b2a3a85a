# ----------------------------------------------------------------------------
# eqf_ram128_shift.sdc  Scan shift constraints of the 256x128 derivative
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================

# Both clocks come from the tester at the same 100 MHz edge, so they are timed
# as related and a chain may pass from one domain to the other
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name hclk     -period 10000 [get_ports hclk]

set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold   8 [get_clocks {core_clk hclk}]

# ============================================================================
# Mode
# ============================================================================

# Scan flops, every one of them on a chain
set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*"]

# Every scan flop loads its scan input. The constant goes on the scan flops'
# SE pins rather than on scan_en, because with SE constant a clock gate's
# clock arc is dropped by the timer, and every register behind the gate
# would then have no clock. The gates' SE pins stay free and pass the clock.
set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "name == SE"]

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so its own delays carry 10% either way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ============================================================================
# Port drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

# ============================================================================
# core_clk interfaces
# ============================================================================

source /opt/signoff/sdc.tcl

set core_outside [at_mean_arrival core_clk]

# Scan, half the shift period outside the block
set scan_inputs [get_ports {scan_en scan_in*}]

set_input_delay  {*}$core_outside -max 5000 $scan_inputs
set_input_delay  {*}$core_outside -min    0 $scan_inputs
set_output_delay {*}$core_outside -max 5000 [get_ports scan_out*]
set_output_delay {*}$core_outside -min    0 [get_ports scan_out*]

# Pixel stream, with the functional budgets
set pixel_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tuser s_axis_tlast}]

set_input_delay  {*}$core_outside -max 425 $pixel_inputs
set_input_delay  {*}$core_outside -min   0 $pixel_inputs
set_output_delay {*}$core_outside -max 425 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min   0 [get_ports s_axis_tready]

# Coefficients
set coef_outputs [get_ports {coef_data* coef_valid coef_fault}]

set_output_delay {*}$core_outside -max 375 $coef_outputs
set_output_delay {*}$core_outside -min   0 $coef_outputs

# ============================================================================
# hclk interfaces
# ============================================================================

set fabric_outside [at_mean_arrival hclk]

# AHB-Lite, with the functional budgets
set ahb_inputs  [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set ahb_outputs [get_ports {hreadyout hresp hrdata*}]

set_input_delay  {*}$fabric_outside -max 1250 $ahb_inputs
set_input_delay  {*}$fabric_outside -min    0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 1250 $ahb_outputs
set_output_delay {*}$fabric_outside -min    0 $ahb_outputs

# ============================================================================
# Resets
# ============================================================================

# core_rst_n reaches only the asynchronous clears of reset synchronizers in
# both domains. Assertion must arrive within one functional core_clk period,
# and the release is resynchronized, so it has no clock of its own
set_max_delay 941 -ignore_clock_latency -from [get_ports core_rst_n]

# Removal is covered by the synchronizers, not by a clock relation
set_false_path -hold -from [get_ports core_rst_n]

# hresetn is bounded in the same way as core_rst_n
set_max_delay 941 -ignore_clock_latency -from [get_ports hresetn]

# Removal is covered by the synchronizers, not by a clock relation
set_false_path -hold -from [get_ports hresetn]
