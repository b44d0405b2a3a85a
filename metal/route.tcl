# ----------------------------------------------------------------------------
# route.tcl  Incremental routing of the nets that the patch touched
# ----------------------------------------------------------------------------

source flow/config.tcl
source flow/common.tcl
source metal/config.tcl
source metal/common.tcl

set stage 2_route

set_thread_count $thread_count
read_libraries
read_db $build_dir/1_patch.odb
set block [ord::get_db_block]
file mkdir $build_dir/reports

set_routing_layers -signal $metal_route_layers -clock $clock_layers
set_global_routing_layer_adjustment $metal_route_layers $route_adjustment

# ============================================================================
# Touched nets
# ============================================================================

set touched {}
foreach name [read_touched_nets $build_dir/reports/1_patch_touched.txt] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    flow_fail "touched net $name is not a signal net of the layout"
  }
  lappend touched $net
}

# A tie net that a used spare left is dont_touch, which stops the
# reconnection below, so its flag is lifted for the route
set held {}
foreach net $touched {
  if {[$net isDoNotTouch]} {
    puts "eco: dont_touch lifted from [$net getName] for the route"
    $net setDoNotTouch 0
    lappend held $net
  }
}

# Each touched net loses its wires and is connected again inside the
# incremental global route, which gives it new guides. No other net is
# marked. On a tie net only the tie cell's output is connected again, with
# the cell's flag lifted for that, since every other pin on it is an unused
# spare.
global_route -start_incremental
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst isDoNotTouch]} {
      if {![string match spare_*_tie [$inst getName]]} {
        continue
      }
      puts "eco: dont_touch lifted from [$inst getName] for the route"
      $inst setDoNotTouch 0
      $iterm disconnect
      $iterm connect $net
      $inst setDoNotTouch 1
      puts "eco: dont_touch set again on [$inst getName]"
      continue
    }
    $iterm disconnect
    $iterm connect $net
  }
}
global_route -end_incremental
puts "eco: [llength $touched] nets routed again: [join [lmap net $touched {$net getName}] {, }]"

# ============================================================================
# Detailed routing
# ============================================================================

lassign [split $metal_route_layers -] bottom_layer top_layer
detailed_route \
  -output_drc           $build_dir/reports/${stage}_drc.rpt \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer    $top_layer \
  -or_seed              $route_seed \
  -verbose              1

foreach net $held {
  $net setDoNotTouch 1
  puts "eco: dont_touch set again on [$net getName]"
}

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

write_dont_touch $build_dir/reports/${stage}_dont_touch.rpt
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
file rename -force $build_dir/${stage}.odb.new $build_dir/${stage}.odb
