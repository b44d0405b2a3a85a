# ----------------------------------------------------------------------------
# pdn.tcl  Power grid from rails to the M9 supply pins
# ----------------------------------------------------------------------------

source flow/config.tcl
source flow/common.tcl

open_stage $build_dir/2_scan_swap.odb

proc strap {grid layer settings} {
  add_pdn_stripe -grid $grid -layer $layer \
    -width   [dict get $settings width] \
    -spacing [dict get $settings spacing] \
    -pitch   [dict get $settings pitch] \
    -offset  [dict get $settings offset]
}

add_global_connection -net $power_net  -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# ============================================================================
# Standard-cell grid
# ============================================================================

# The M9 straps are the block's supply pins. M7 carries signals too, so its
# straps are kept sparse, only to join M6 to the mesh above.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
strap core M5 $strap_m5
strap core M6 $strap_m6
strap core M7 $strap_m7
strap core M8 $strap_m8
strap core M9 $strap_m9

# Default cut arrays between M6 and M7, and between M8 and M9, break the
# cut spacing rules, so their pitch is set by hand.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# ============================================================================
# SRAM grid
# ============================================================================

# Each SRAM has horizontal M4 supply pins across its whole width, which M5
# straps over the macro pick up and hand to the M6 straps of the core grid.
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE \
  -halo [list $sram_halo $sram_halo $sram_halo $sram_halo]
strap sram M5 $sram_strap_m5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# ============================================================================
# Checks and checkpoint
# ============================================================================

check_stage shapes 1
report_stage 3_pdn
write_db      $build_dir/3_pdn.odb
write_def     $build_dir/3_pdn.def
