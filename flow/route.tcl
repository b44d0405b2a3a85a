# ----------------------------------------------------------------------------
# route.tcl  Global and detailed routing, fill and extraction
# ----------------------------------------------------------------------------

source flow/config.tcl
source flow/common.tcl

open_clocked_stage $build_dir/7_cts.odb

set block [ord::get_db_block]
file mkdir $build_dir/reports

set_routing_layers -signal $route_signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $route_signal_layers $route_adjustment

# ============================================================================
# Global routing
# ============================================================================

# Without -allow_congestion the router stops on any overflow
global_route \
  -congestion_report_file $build_dir/reports/8_route_congestion.rpt \
  -verbose

estimate_parasitics -global_routing
report_paths 8_route_global
report_stage 8_route_global [clocked_scenes]

# Repair on the global routes
global_route -start_incremental
repair_design -slew_margin $max_slew_margin -cap_margin $max_cap_margin
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin [expr {$route_hold_margin eq "" ? $hold_margin : $route_hold_margin}]
detailed_placement -max_displacement $max_displacement
global_route -end_incremental

estimate_parasitics -global_routing
report_paths 8_route_repaired
report_stage 8_route_repaired [clocked_scenes]

# A layout still far from timing on the global routes ends here, before the
# detailed route
set setup_slack [worst_slack -max]
if {$setup_slack < $route_entry_slack} {
  flow_fail [format "setup slack %.1f ps on the global routes is below %.1f ps" $setup_slack $route_entry_slack]
}

# ============================================================================
# Antennas
# ============================================================================

# The platform's LEF gives no antenna rules and no diode cell, so the check
# is expected to find nothing, and bridges are the only cure
set antenna_nets [check_antennas -report_file $build_dir/reports/8_route_antenna_global.rpt]
if {$antenna_nets > 0} {
  repair_antennas -jumper_only
}
puts "route: $antenna_nets antenna violations on the global routes"

# ============================================================================
# Detailed routing
# ============================================================================

lassign [split $route_signal_layers -] bottom_layer top_layer
detailed_route \
  -output_drc           $build_dir/reports/8_route_drc.rpt \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer    $top_layer \
  -or_seed              $route_seed \
  -verbose              1

set drc_count 0
if {[file exists $build_dir/reports/8_route_drc.rpt]} {
  set file [open $build_dir/reports/8_route_drc.rpt]
  set drc_count [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
puts "route: $drc_count router violations"

set antenna_nets [check_antennas -report_file $build_dir/reports/8_route_antenna.rpt]
puts "route: $antenna_nets antenna violations after detailed routing"

# ============================================================================
# Fill and connectivity
# ============================================================================

filler_placement $filler_masters
global_connect

if {[catch {check_placement -verbose} message]} {
  flow_fail "placement is not legal after fill: $message"
}

# Every signal net with a driver and a load must have wires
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
puts "route: every signal net is wired"

# ============================================================================
# Checkpoint, extraction and reports
# ============================================================================

# Extraction drops the router's patches, so the layout is written first. The
# database keeps a temporary name until every check has passed. The netlist
# leaves out the fillers, which have no pins but their supplies.
write_db      $build_dir/8_route.odb.new
write_def     $build_dir/8_route.def
write_verilog -remove_cells $filler_masters $build_dir/8_route.v

if {$drc_count > 0} {
  flow_fail "$drc_count router violations left, listed in $build_dir/reports/8_route_drc.rpt"
}
if {$antenna_nets > 0} {
  flow_fail "$antenna_nets antenna violations left"
}

# Extraction stops on an open or a short
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/8_route.spef
read_spef  $build_dir/8_route.spef

check_stage placed
report_clock_skew -digits 1 > $build_dir/reports/8_route_skew.rpt
report_paths 8_route
report_cell_usage -verbose > $build_dir/reports/8_route_cells.rpt
report_stage 8_route [clocked_scenes]
file rename -force $build_dir/8_route.odb.new $build_dir/8_route.odb
