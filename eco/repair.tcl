# ----------------------------------------------------------------------------
# repair.tcl  Timing and limits repaired on what the ECO touched
# ----------------------------------------------------------------------------

source flow/config.tcl
source flow/common.tcl
source eco/config.tcl

open_clocked_stage $build_dir/4_route.odb $build_dir/4_route.spef
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
file mkdir $build_dir/reports

set_routing_layers -signal $route_signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $route_signal_layers $route_adjustment

# ============================================================================
# Nets that may change
# ============================================================================

set touched [dict create]
foreach list {eco_touched_patch.txt eco_touched_place.txt eco_touched_scan.txt} {
  set file [open $build_dir/$list]
  foreach name [split [read $file] \n] {
    set net [expr {$name eq "" ? "NULL" : [$block findNet $name]}]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched $name $net
    }
  }
  close $file
}
set patch_nets [dict size $touched]

# Nets of the released layout whose slew at SS lies within the flow's own
# margin of the Liberty limit may change too. The limit is tightened by the
# margin for this list only, then set back to the Liberty limit of 320 ps.
proc slew_list {file_name} {
  global eco_slew_margin
  set limit [expr {320.0 * (100 - $eco_slew_margin) / 100.0}]
  set_max_transition $limit [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 1
  set output [sta::redirect_string_end]
  set_max_transition 320.0 [current_design]
  set file [open $file_name w]
  puts $file $output
  close $file
  set pins {}
  foreach line [split $output \n] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)} $line -> pin limit slew slack]} {
      lappend pins [list $pin $slew]
    }
  }
  return $pins
}

set slew_pins [slew_list $build_dir/reports/5_repair_slew_before.rpt]
set slew_nets [dict create]
foreach entry $slew_pins {
  set pin [get_pins -quiet [lindex $entry 0]]
  if {$pin eq ""} {
    set pin [get_ports -quiet [lindex $entry 0]]
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne ""} {
    set name [get_full_name $net]
    dict set slew_nets $name [lindex $entry 1]
    set db_net [$block findNet $name]
    if {$db_net ne "NULL"} {
      dict set touched $name $db_net
    }
  }
}
dict for {name slew} $slew_nets {
  puts [format "eco: slew above the %d%% margin before repair: %-50s %.1f ps" $eco_slew_margin $name $slew]
}

# Everything else is held: nets, and cells that drive none of these nets
set held_nets 0
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $touched [$net getName]]} {
    $net setDoNotTouch 1
    incr held_nets
  }
}
set held_insts {}
set free_insts {}
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|TAPCELL|DECAP)} [[$inst getMaster] getName]]} {
    continue
  }
  set free 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [dict exists $touched [$net getName]]} {
      set free 1
    }
  }
  if {$free} {
    lappend free_insts $inst
  } elseif {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_insts [$inst getName]
  }
}
puts "eco: $patch_nets nets of the patch and [dict size $slew_nets] nets of the slew list may change;\
      $held_nets nets and [llength $held_insts] cells are held"

# ============================================================================
# Repair
# ============================================================================

# The repair would legalize the whole layout around each cell it sizes or
# adds, so every placed cell but the drivers that it may size is locked
# while it runs. Fillers around those drivers make way first.
proc clear_fillers {insts} {
  global block dbu
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set boxes {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - int(3.0 * $dbu)}] [expr {[$box yMin] - $row_height}] \
                        [expr {[$box xMax] + int(3.0 * $dbu)}] [expr {[$box yMax] + $row_height}]]
  }
  foreach other [$block getInsts] {
    if {![string match FILLER* [[$other getMaster] getName]]} {
      continue
    }
    set obox [$other getBBox]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {[$obox xMax] > $x0 && [$obox xMin] < $x1 && [$obox yMax] > $y0 && [$obox yMin] < $y1} {
        odb::dbInst_destroy $other
        break
      }
    }
  }
}
clear_fillers $free_insts

set before [dict create]
set locked {}
set free_names [lmap inst $free_insts {$inst getName}]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin]]
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $free_names [$inst getName]] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}

global_route -start_incremental
repair_design -slew_margin $eco_slew_repair -cap_margin $eco_slew_margin
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin

# Hold buffers are slow drivers, so the limits are repaired once more behind
# them, and hold again behind that
repair_design -slew_margin $eco_slew_repair -cap_margin $eco_slew_margin
repair_timing -hold -hold_margin $eco_hold_margin

# New repair cells get room among the fillers, then the rest is locked
set added {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend added $inst
  } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend resized $inst
  }
}
clear_fillers [concat $added $resized]
foreach inst [concat $added $resized] {
  $inst setPlacementStatus PLACED
}
detailed_placement -max_displacement $eco_max_displacement
# Cells that the repair removed are no longer found
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}
foreach name $held_insts {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setDoNotTouch 0
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    $net setDoNotTouch 0
  }
}
if {[catch {check_placement -verbose} message]} {
  flow_fail "placement is not legal after the repair: $message"
}
puts "eco: repair added [llength $added] cells and resized [llength $resized]"

# Nets on new, moved or resized cells are routed again
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    continue
  }
  set now [list [[$inst getMaster] getName] {*}[$inst getOrigin]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts "eco: [dict size $changed] nets on changed cells routed again"

lassign [split $route_signal_layers -] bottom_layer top_layer
detailed_route \
  -output_drc           $build_dir/reports/5_repair_drc.rpt \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer    $top_layer \
  -or_seed              $route_seed \
  -verbose              1

set drc_count 0
if {[file exists $build_dir/reports/5_repair_drc.rpt]} {
  set file [open $build_dir/reports/5_repair_drc.rpt]
  set drc_count [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
set antenna_nets [check_antennas -report_file $build_dir/reports/5_repair_antenna.rpt]
puts "eco: $drc_count router violations, $antenna_nets antenna violations"

set file [open $build_dir/eco_touched_repair.txt w]
puts $file [join [lsort [dict keys $changed]] \n]
close $file

# ============================================================================
# Checkpoint, extraction and reports
# ============================================================================

write_db      $build_dir/5_repair.odb.new
write_def     $build_dir/5_repair.def
write_verilog -remove_cells $filler_masters $build_dir/5_repair.v

if {$drc_count > 0} {
  flow_fail "$drc_count router violations left, listed in $build_dir/reports/5_repair_drc.rpt"
}
if {$antenna_nets > 0} {
  flow_fail "$antenna_nets antenna violations left"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/5_repair.spef
read_spef  $build_dir/5_repair.spef

set after [slew_list $build_dir/reports/5_repair_slew_after.rpt]
puts "eco: [llength $after] pins above the slew margin after repair"
report_paths 5_repair
report_stage 5_repair [clocked_scenes]
file rename -force $build_dir/5_repair.odb.new $build_dir/5_repair.odb
