# ----------------------------------------------------------------------------
# hold.tcl  Hold repair behind a stitch that follows the tree
# ----------------------------------------------------------------------------

# Where the scan chains are stitched again after the tree (scan_restitch),
# the clock tree stage ends ahead of hold repair, and this stage takes the
# restitched layout through the repair and checks that the clock tree stage
# makes otherwise.

source flow/config.tcl
source flow/common.tcl

if {!$scan_restitch} {
  flow_fail "hold.tcl runs only behind a stitch that follows the tree (scan_restitch 1)"
}
open_stage $build_dir/7_restitch.odb $timing_corners

define_clocked_scenes
set_wire_values
estimate_parasitics -placement
read_clocked_constraints

report_paths 7_hold_entry
report_stage 7_hold_entry [clocked_scenes]

# Hold in both modes at both corners
repair_timing -hold -hold_margin $hold_margin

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

file mkdir $build_dir/reports
report_clock_skew -digits 1 > $build_dir/reports/7_cts_skew.rpt
report_paths 7_cts
report_cell_usage -verbose > $build_dir/reports/7_cts_cells.rpt
report_stage 7_cts [clocked_scenes]
write_db      $build_dir/7_cts.odb
write_def     $build_dir/7_cts.def
write_verilog $build_dir/7_cts.v
