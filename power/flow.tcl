# ----------------------------------------------------------------------------
# flow.tcl  Release 1.2 settings, read after the flow's own
# ----------------------------------------------------------------------------

# ============================================================================
# Floorplan
# ============================================================================

# The pins of the released 1.1 abstract
set pin_source_def         $::env(PIN_SOURCE_DEF)

# ============================================================================
# Placement
# ============================================================================

# The large dual-clock gates have 6 fF at their clock pins, against 2.2 fF
# for the others, and their clock pins toggle in every cycle
lappend dont_use_cells     *ICGx*DC_ASAP7*

# ============================================================================
# Clock tree
# ============================================================================

# Slow edges above the leaves, small buffers, and clusters of up to 40
# registers. The leaves still aim at about 75 ps at SS, within the 60 ps
# limit at TT.
set clock_max_skew         64
set clock_buffers          {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R}
set clock_max_slew         150
set clock_tree_options     {-sink_clustering_size 40 -sink_clustering_max_diameter 50}

# Hold repair behind the looser tree, and spare setup slack given back
set hold_margin            10
set power_recovery_percent 100
set power_recovery_margin  20

# ============================================================================
# ECO and leakage recovery
# ============================================================================

set eco_slew_margin        10
set leakage_slew_margin    10
