# ----------------------------------------------------------------------------
# repair.tcl  Timing and slew of the touched nets
# ----------------------------------------------------------------------------

source flow/config.tcl
source flow/common.tcl
source metal/config.tcl
source metal/common.tcl

set stage 3_repair

open_clocked_stage $build_dir/2_route.odb $build_dir/2_route.spef
set block [ord::get_db_block]

# ============================================================================
# Touched nets and their paths
# ============================================================================

set names [read_touched_nets $build_dir/reports/1_patch_touched.txt]
set report [open $build_dir/reports/${stage}_touched.rpt w]
puts $report [format "%-28s %6s %10s %10s %10s %10s" net loads slew_ps limit_ps setup_ps hold_ps]

set misses 0
foreach name $names {
  set net [get_nets $name]
  set pins [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $pins] == 0} {
    # A net left without loads
    puts $report [format "%-28s %6d %10s %10s %10s %10s" $name 0 - - - -]
    continue
  }
  lassign [load_figures $name] worst_slew limit setup hold

  # A tie net is constant, so the timer checks no slew on it
  if {$limit eq "" && [string match spare_*_low $name]} {
    puts $report [format "%-28s %6d %10s %10s %10s %10s" $name [llength $pins] - - - -]
    continue
  } elseif {$limit eq ""} {
    flow_fail "no slew limit reported for $name"
  }
  set limit [expr {$limit * (1.0 - $metal_slew_margin / 100.0)}]
  set line [format "%-28s %6d %10.1f %10.1f %10s %10s" $name [llength $pins] \
    $worst_slew $limit [format_ps $setup] [format_ps $hold]]
  puts $report $line
  if {$worst_slew > $limit
      || ($setup ne "-" && $setup < $metal_setup_margin)
      || ($hold ne "-" && $hold < $metal_hold_margin)} {
    incr misses
    puts "eco: miss on $line"
  }
}
close $report
puts "eco: [llength $names] touched nets read, $misses below their margins"

report_checks -path_delay max -through [get_nets $names] -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $build_dir/reports/${stage}_touched_setup.rpt
report_checks -path_delay min -through [get_nets $names] -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $build_dir/reports/${stage}_touched_hold.rpt

# No spare buffer or inverter is placed while every touched net keeps its
# margins. A miss stops here, for a patch line that uses one.
if {$misses > 0} {
  flow_fail "$misses touched nets below their margins, listed in $build_dir/reports/${stage}_touched.rpt"
}

# ============================================================================
# Checkpoint and reports
# ============================================================================

write_dont_touch $build_dir/reports/${stage}_dont_touch.rpt
write_db      $build_dir/${stage}.odb.new
write_def     $build_dir/${stage}.def
write_verilog -remove_cells $filler_masters $build_dir/${stage}.v
file copy -force $build_dir/2_route.spef $build_dir/${stage}.spef

report_paths $stage
report_stage $stage [clocked_scenes]
file rename -force $build_dir/${stage}.odb.new $build_dir/${stage}.odb
