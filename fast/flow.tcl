# ----------------------------------------------------------------------------
# flow.tcl  Release 1.3 settings, read after the flow's own
# ----------------------------------------------------------------------------

# ============================================================================
# Floorplan
# ============================================================================

# The outline and pins of the released 1.2 abstract. A synthesis at the
# shorter period has more cell area, which would otherwise size the core anew.
set core_rows_sites        {437 3059}
set pin_source_def         $::env(PIN_SOURCE_DEF)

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

# Hold is repaired to 15 ps again. At 10 ps the routed layout kept 7.7 ps at
# FF, and a top's flat timing reads hold inside a block some ps worse.
set hold_margin            15
set power_recovery_percent 100
set power_recovery_margin  20

# ============================================================================
# Clock gate split
# ============================================================================

# Release 1.8's split of a gate whose registers see a slow clock edge. In
# run FS3 the 32 registers of solver word 5, behind one gate, read 64.0 ps
# of clock slew at TT against sign-off's 60 ps.
set gate_split_slew        75

# ============================================================================
# ECO and leakage recovery
# ============================================================================

# 12% below the Liberty limit, so that sign-off's own extraction stays within
# the 288 ps of the flow's 10%. At 10%, a hold buffer read 288.9 ps there.
set eco_slew_margin        12
set leakage_slew_margin    12
