# ----------------------------------------------------------------------------
# detail.tcl  Legal placement, electrical and setup repair
# ----------------------------------------------------------------------------

source flow/config.tcl
source flow/common.tcl

open_stage $build_dir/5_scan_stitch.odb

# Spare cells
if {$spare_cells} {
  source flow/spares.tcl
  insert_spares
}
estimate_parasitics -placement

# Electrical repair
repair_design -slew_margin $max_slew_margin -cap_margin $max_cap_margin

# Legalization
detailed_placement -max_displacement $max_displacement
if {$spare_cells} {
  fix_spares
}
estimate_parasitics -placement

# Setup repair at the slow corner
# Clocks are still ideal here, so hold is left to the stage after the tree.
repair_timing -setup -setup_margin $setup_margin
detailed_placement -max_displacement $max_displacement
optimize_mirroring
estimate_parasitics -placement

# ============================================================================
# Checks, reports and checkpoint
# ============================================================================

if {[catch {check_placement -verbose} message]} {
  flow_fail "placement is not legal: $message"
}
check_stage placed

report_paths 6_detail
report_cell_usage -verbose > $build_dir/reports/6_detail_cells.rpt
report_stage 6_detail
write_db      $build_dir/6_detail.odb
write_def     $build_dir/6_detail.def
write_verilog $build_dir/6_detail.v
