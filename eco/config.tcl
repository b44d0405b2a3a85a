# ----------------------------------------------------------------------------
# config.tcl  Settings of the release 1.1 ECO stages
# ----------------------------------------------------------------------------

# ============================================================================
# Start and patch
# ============================================================================

# The released layout, as make final rebuilds it from the frozen files
set eco_start_odb        $::env(START_ODB)
set eco_start_spef       $::env(START_SPEF)
set eco_patch_file       $::env(ECO_PATCH)
set eco_stitch_report    $build_dir/reports/eco_scan_chains.rpt

# New cells are named with this prefix by the patch and by the stages
set eco_prefix           eco_fc

# ============================================================================
# Placement
# ============================================================================

# A new cell starts at the centre of the pins that it connects to, and may
# move this far (um, x and y) when it is legalized among locked cells
set eco_max_displacement {20 10}

# ============================================================================
# Repair
# ============================================================================

# Margins of the ECO's own repair, in ps. Hold keeps 10 ps, below the flow's
# 15, because only touched endpoints are repaired and each buffer added here
# moves nets of the released layout.
set eco_setup_margin     10
set eco_hold_margin      10

# Nets above the flow's own slew margin (10% of the Liberty limit) are
# listed and repaired. The repair aims at 20%, because the detailed route
# adds to the slew of the global route that the repair sees.
set eco_slew_margin      10
set eco_slew_repair      20
