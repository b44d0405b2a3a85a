# ----------------------------------------------------------------------------
# config.tcl  Settings of the release 1.6 metal ECO stages
# ----------------------------------------------------------------------------

# ============================================================================
# Start and patch
# ============================================================================

# Release 1.5's final database, as make area-layout rebuilds it
set metal_start_odb     $::env(START_ODB)
set metal_patch_file    $::env(ECO_PATCH)

# ============================================================================
# Routing
# ============================================================================

# The touched nets are routed on the layers below the supply straps. The
# released clock wiring stays on its own layers.
set metal_route_layers  M2-M7

# ============================================================================
# Repair
# ============================================================================

# Touched paths must keep these margins (ps) and every touched net the
# flow's slew margin (10% of the Liberty limit). A miss stops the stage,
# which may then use spare buffers and inverters only.
set metal_setup_margin  10
set metal_hold_margin   5
set metal_slew_margin   10
