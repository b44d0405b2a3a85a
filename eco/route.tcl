# ----------------------------------------------------------------------------
# route.tcl  Incremental routing of the nets that the ECO touched
# ----------------------------------------------------------------------------

source flow/config.tcl
source flow/common.tcl
source eco/config.tcl

set stage 4_route
set lists {eco_touched_patch.txt eco_touched_place.txt eco_touched_scan.txt}

open_clocked_stage $build_dir/3_scan.odb
set block [ord::get_db_block]
file mkdir $build_dir/reports

set_routing_layers -signal $route_signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $route_signal_layers $route_adjustment

# ============================================================================
# Nets to route again
# ============================================================================

set touched [dict create]
foreach list $lists {
  set file [open $build_dir/$list]
  foreach name [split [read $file] \n] {
    if {$name eq ""} {
      continue
    }
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched $name $net
    }
  }
  close $file
}

# The edits were saved by earlier stages, so each net is disconnected and
# connected again inside this session, which marks it for the incremental
# global route. Its old wires go, so the detailed route draws it anew.
global_route -start_incremental
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
}
global_route -end_incremental
puts "eco: [dict size $touched] nets routed again"

# ============================================================================
# Detailed routing
# ============================================================================

lassign [split $route_signal_layers -] bottom_layer top_layer
detailed_route \
  -output_drc           $build_dir/reports/${stage}_drc.rpt \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer    $top_layer \
  -or_seed              $route_seed \
  -verbose              1

set drc_count 0
if {[file exists $build_dir/reports/${stage}_drc.rpt]} {
  set file [open $build_dir/reports/${stage}_drc.rpt]
  set drc_count [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
set antenna_nets [check_antennas -report_file $build_dir/reports/${stage}_antenna.rpt]
puts "eco: $drc_count router violations, $antenna_nets antenna violations"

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

# ============================================================================
# Checkpoint and extraction
# ============================================================================

write_db      $build_dir/${stage}.odb.new
write_def     $build_dir/${stage}.def
write_verilog -remove_cells $filler_masters $build_dir/${stage}.v

if {$drc_count > 0} {
  flow_fail "$drc_count router violations left, listed in $build_dir/reports/${stage}_drc.rpt"
}
if {$antenna_nets > 0} {
  flow_fail "$antenna_nets antenna violations left"
}
if {[llength $unrouted] > 0} {
  flow_fail "[llength $unrouted] nets without wires, such as [join [lrange $unrouted 0 9] {, }]"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/${stage}.spef
read_spef  $build_dir/${stage}.spef

report_paths $stage
report_stage $stage [clocked_scenes]
file rename -force $build_dir/${stage}.odb.new $build_dir/${stage}.odb
