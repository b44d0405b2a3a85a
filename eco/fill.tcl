# ----------------------------------------------------------------------------
# fill.tcl  Fillers in the gaps that the ECO left
# ----------------------------------------------------------------------------

source flow/config.tcl
source flow/common.tcl
source eco/config.tcl

open_clocked_stage $build_dir/5_repair.odb $build_dir/5_repair.spef
set block [ord::get_db_block]

# ============================================================================
# Fill and connectivity
# ============================================================================

filler_placement $filler_masters
global_connect
if {[catch {check_placement -verbose} message]} {
  flow_fail "placement is not legal after fill: $message"
}

set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted] > 0} {
  flow_fail "[llength $unrouted] nets without wires, such as [join [lrange $unrouted 0 9] {, }]"
}

# ============================================================================
# Checkpoint and reports
# ============================================================================

# Fillers carry no signal, so the repair stage's parasitics still hold
write_db      $build_dir/6_fill.odb.new
write_def     $build_dir/6_fill.def
write_verilog -remove_cells $filler_masters $build_dir/6_fill.v
file copy -force $build_dir/5_repair.spef $build_dir/6_fill.spef

check_stage placed
report_clock_skew -digits 1 > $build_dir/reports/6_fill_skew.rpt
report_paths 6_fill
report_cell_usage -verbose > $build_dir/reports/6_fill_cells.rpt
report_stage 6_fill [clocked_scenes]
file rename -force $build_dir/6_fill.odb.new $build_dir/6_fill.odb
