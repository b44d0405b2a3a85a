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

# Slew margin in percent of the Liberty limit, as the flow's repair uses
set eco_slew_margin      10
