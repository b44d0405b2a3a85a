# ----------------------------------------------------------------------------
# flow.tcl  Release 1.7 settings, read after release 1.5's
# ----------------------------------------------------------------------------

# Release 1.7 lays release 1.6's patched netlist out again on release 1.5's
# outline, pins and upper grid. Only the settings that differ from release
# 1.5's stand here.

# ============================================================================
# Placement
# ============================================================================

# The pixel inputs' first registers, the ready driver and the coefficient
# output registers stand beside their pins
set port_register_ports    {s_axis_t* coef_*}
set port_register_reach    10.0

# ============================================================================
# Clock tree
# ============================================================================

# Two spare flops on free-running fabric leaves and one beside each core
# control unit
set spare_free_running {
  {hclk     u_ahb_regs}
  {hclk     u_cdc}
  {core_clk u_pixel_in}
  {core_clk u_line_buffer}
  {core_clk u_solver}
  {core_clk u_coef_out}
}

# The SRAM clock gates take their clock two tree levels above their leaf, so
# that the write pins' hold time is met by the tree (trials T4 and T5)
set sram_clock_advance     2

# ============================================================================
# Hold repair
# ============================================================================

# Hold is repaired to the margin once, on the extracted parasitics behind the
# route. The earlier repairs stop at zero on their estimates; on the global
# routes the margin stands just under zero, since at zero the repair pads
# every endpoint that meets hold narrowly (trial T1)
set hold_margin            0
set route_hold_margin      -0.1
set eco_hold_margin        6
