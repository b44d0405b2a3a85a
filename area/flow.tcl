# ----------------------------------------------------------------------------
# flow.tcl  Release 1.5 settings, read after the flow's own
# ----------------------------------------------------------------------------

# Release 1.5 is release 1.2 laid out again on an outline 15% smaller, with a
# scan stitch that follows the clock tree and with spare cells.

# ============================================================================
# Floorplan
# ============================================================================

# The largest core 1.4 times as wide as it is high, to within one row and one
# site, whose die with the released margins stays within 17,090 um2:
# 402 rows and 2,814 sites, 151.956 x 108.540 um, die 154.116 x 110.700 um
set core_rows_sites        {402 2814}
set outline_aspect_rule    row_site

# The die goal takes the place of the 56% start; release 1.2's cells, taps
# and SRAMs start near 66% of this core
set target_utilization     0.66

# Six SRAMs side by side against the north edge, pins facing east into
# their 8 um channels (candidate B of the floorplan reading): the logic
# fills the 65 um below them, and the pixel inputs enter on the west edge
# at the middle of that area
set sram_layout            row
set sram_count             6
set sram_row_edge          north
set sram_row_offset        1.5
set sram_band_width        151.0

# No SRAM stands against the south edge, so its pins need not lie east of
# the SRAM row
set south_pins_east_of_srams 0

# Release 1.2's pins, on their edges and in their order
if {![info exists ::env(PIN_ORDER_DEF)] || $::env(PIN_ORDER_DEF) eq ""} {
  error "release 1.5 needs the released pins in PIN_ORDER_DEF"
}
set pin_order_def          $::env(PIN_ORDER_DEF)

# ============================================================================
# Placement
# ============================================================================

# Release 1.2's setting: the large dual-clock gates have 6 fF at their clock
# pins, against 2.2 fF for the others
lappend dont_use_cells     *ICGx*DC_ASAP7*

# ============================================================================
# Clock tree
# ============================================================================

# Release 1.2's tree
set clock_max_skew         64
set clock_buffers          {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R}
set clock_max_slew         150
set clock_tree_options     {-sink_clustering_size 40 -sink_clustering_max_diameter 50}

set power_recovery_percent 100
set power_recovery_margin  20
set hold_margin            10

# The chains are stitched again from the built leaves, ahead of hold repair
set scan_restitch          1

# ============================================================================
# Spare cells
# ============================================================================

set spare_cells            1

# ============================================================================
# ECO and leakage recovery
# ============================================================================

set eco_slew_margin        10
set leakage_slew_margin    10
