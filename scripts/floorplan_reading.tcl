# ----------------------------------------------------------------------------
# floorplan_reading.tcl  Routability, timing and wires of a placed candidate
# ----------------------------------------------------------------------------

source flow/config.tcl
source flow/common.tcl

open_stage $build_dir/6_detail.odb

set block [ord::get_db_block]
set dbu   [[ord::get_db] getDbuPerMicron]
file mkdir $build_dir/reports

# ============================================================================
# Global routing
# ============================================================================

set_routing_layers -signal $route_signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $route_signal_layers $route_adjustment
global_route -allow_congestion -verbose \
  -congestion_report_file $build_dir/reports/reading_congestion.rpt

# ============================================================================
# Wire length
# ============================================================================

proc net_box {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}

proc report_wires {label nets} {
  global dbu
  set total 0
  set longest 0
  foreach net $nets {
    set length [net_box $net]
    incr total $length
    set longest [expr {max($longest, $length)}]
  }
  set count [llength $nets]
  puts [format "reading: %-18s %4d nets, HPWL %8.1f um in all, %6.1f um mean, %6.1f um longest" \
    $label $count [expr {double($total) / $dbu}] [expr {$count ? double($total) / $dbu / $count : 0}] \
    [expr {double($longest) / $dbu}]]
}

set sram_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend sram_nets $net
    }
  }
}
report_wires "SRAM interface" [lsort -unique $sram_nets]

set pixel_nets {}
foreach bterm [$block getBTerms] {
  if {[string match s_axis_* [$bterm getName]]} {
    lappend pixel_nets [$bterm getNet]
  }
}
report_wires "pixel ports" $pixel_nets

# ============================================================================
# Timing at SS on the global routes
# ============================================================================

estimate_parasitics -global_routing
puts [format "reading: worst setup slack %.1f ps, TNS %.1f ps" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
foreach {label from to} {
  "pixel inputs"   {[all_inputs]}    {}
  "SRAM outputs"   {[get_pins -of_objects [get_cells -filter "ref_name == $sram_master" *] -filter "direction == output"]} {}
  "SRAM inputs"    {}                {[get_pins -of_objects [get_cells -filter "ref_name == $sram_master" *] -filter "direction == input"]}
} {
  set options {}
  if {$from ne ""} { lappend options -from [subst $from] }
  if {$to ne ""}   { lappend options -to [subst $to] }
  if {$label eq "pixel inputs"} {
    set options [list -from [get_ports s_axis_*]]
  }
  set path [lindex [find_timing_paths -path_delay max {*}$options] 0]
  if {$path eq ""} {
    flow_fail "no path found for $label"
  }
  puts [format "reading: %-14s worst setup slack %.1f ps at %s" $label \
    [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
