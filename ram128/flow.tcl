# ----------------------------------------------------------------------------
# flow.tcl  Release 1.4 settings, read after the flow's own
# ----------------------------------------------------------------------------

# ============================================================================
# Floorplan
# ============================================================================

# The outline and pins of the released 1.2 abstract
set core_rows_sites        {437 3059}
set pin_source_def         $::env(PIN_SOURCE_DEF)

# Three 84 um SRAMs in a row against the north edge, pins facing east, behind
# a west channel that takes the pixel inputs
set sram_layout            row
set sram_count             3
set sram_row_edge          north
set sram_row_offset        8.0
set sram_band_width        83.0

# ============================================================================
# Placement
# ============================================================================

lappend dont_use_cells     *ICGx*DC_ASAP7*

# ============================================================================
# Clock tree
# ============================================================================

# Release 1.2's tree
set clock_max_skew         64
set clock_buffers          {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R}
set clock_max_slew         150
set clock_tree_options     {-sink_clustering_size 40 -sink_clustering_max_diameter 50}

set hold_margin            10
set power_recovery_percent 100
set power_recovery_margin  20

# ============================================================================
# ECO and leakage recovery
# ============================================================================

# Detailed routing can take up to 10 ps of hold from a path that the repair
# after global routing left at its margin, so the ECO stage repairs hold on
# the routed layout to the same margin, ahead of leakage recovery.
set eco_hold_margin        10
set eco_slew_margin        12
set leakage_slew_margin    12
