# ----------------------------------------------------------------------------
# eco.tcl  Repair of the last violations on the routed layout
# ----------------------------------------------------------------------------

source flow/config.tcl
source flow/common.tcl

# A release that splits clock gates after the route repairs that layout
set eco_start [expr {$gate_split_slew eq "" ? "8_route" : "8_gate_split"}]
open_clocked_stage $build_dir/$eco_start.odb $build_dir/$eco_start.spef

set block [ord::get_db_block]
file mkdir $build_dir/reports

# ============================================================================
# Violations left
# ============================================================================

# A slew margin tightens the limit for the whole stage
if {$eco_slew_margin > 0} {
  set_max_transition [expr {$liberty_max_slew * (100 - $eco_slew_margin) / 100.0}] [current_design]
}

set setup_slack [worst_slack -max]
set hold_slack  [worst_slack -min]
set electrical  [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] +
                       [sta::max_fanout_violation_count]}]
puts [format "eco: setup %.1f ps, hold %.1f ps, %d electrical violations on the routed layout" \
  $setup_slack $hold_slack $electrical]
report_paths 9_eco_before

set mend [expr {$setup_slack < $eco_setup_margin || $hold_slack < $eco_hold_margin || $electrical > 0}]

# Spare cells
# Repair passes dont_touch cells and nets by. The spares and their tie nets
# are held so here as well, in case a database arrives without the flags,
# and every spare must come out of the repair with its master, place and
# nets.
proc spare_state {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
}

set spares [dict create]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
    dict set spares [$inst getName] [spare_state $inst]
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
if {[dict size $spares] > 0} {
  puts "eco: [dict size $spares] spare cells held under dont_touch"
}

# ============================================================================
# Repair and incremental routing
# ============================================================================

if {$mend} {
  remove_fillers

  # Placement and masters before the repair, to find the nets it touched
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin]]
  }

  global_route -start_incremental
  if {$electrical > 0} {
    repair_design -slew_margin 0 -cap_margin 0
  }
  if {$setup_slack < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin
  }
  if {[worst_slack -min] < $eco_hold_margin} {
    repair_timing -hold -hold_margin $eco_hold_margin
  }
  detailed_placement -max_displacement $max_displacement
  dict for {name was} $spares {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [spare_state $inst] ne $was} {
      flow_fail "spare cell $name was removed, resized, moved or rewired by the repair"
    }
  }

  # Nets on new, moved or resized cells are routed again
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now  [list [[$inst getMaster] getName] {*}[$inst getOrigin]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [dict size $touched] nets on changed cells routed again"
  global_route -end_incremental

  lassign [split $route_signal_layers -] bottom_layer top_layer
  detailed_route \
    -output_drc           $build_dir/reports/9_eco_drc.rpt \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer    $top_layer \
    -or_seed              $route_seed \
    -verbose              1

  set drc_count 0
  if {[file exists $build_dir/reports/9_eco_drc.rpt]} {
    set file [open $build_dir/reports/9_eco_drc.rpt]
    set drc_count [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
  }
  puts "eco: $drc_count router violations"
  if {$drc_count > 0} {
    flow_fail "$drc_count router violations left, listed in $build_dir/reports/9_eco_drc.rpt"
  }

  filler_placement $filler_masters
  global_connect
  if {[catch {check_placement -verbose} message]} {
    flow_fail "placement is not legal after the repair: $message"
  }
} else {
  puts "eco: nothing to repair"
}

# ============================================================================
# Checkpoint, extraction and reports
# ============================================================================

# Extraction drops the router's patches, so the layout is written first
write_db      $build_dir/9_eco.odb.new
write_def     $build_dir/9_eco.def
write_verilog -remove_cells $filler_masters $build_dir/9_eco.v

if {$mend} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $build_dir/9_eco.spef
  read_spef  $build_dir/9_eco.spef
} else {
  file copy -force $build_dir/$eco_start.spef $build_dir/9_eco.spef
}

check_stage placed
report_clock_skew -digits 1 > $build_dir/reports/9_eco_skew.rpt
report_paths 9_eco
report_cell_usage -verbose > $build_dir/reports/9_eco_cells.rpt
report_stage 9_eco [clocked_scenes]
file rename -force $build_dir/9_eco.odb.new $build_dir/9_eco.odb
