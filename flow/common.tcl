# ----------------------------------------------------------------------------
# common.tcl  Shared loading, checks and reports of the flow
# ----------------------------------------------------------------------------

# ============================================================================
# Loading
# ============================================================================

proc flow_fail {message} {
  puts "FLOW-FAIL: $message"
  exit 1
}

# With a list of corners, each corner gets its own Liberty files
proc read_libraries {{corners {}}} {
  global tech_lef cell_lefs sram_lef liberty_files corner_liberty
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $sram_lef
  if {[llength $corners] == 0} {
    foreach liberty $liberty_files {
      read_liberty $liberty
    }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach liberty [dict get $corner_liberty $corner] {
      read_liberty -corner $corner $liberty
    }
  }

  # The fast RVT XOR2 and XNOR2 cells have an unconditional A to Y arc beside
  # the conditional ones that both corners share, and the timer passes that
  # extra arc by. It would otherwise fail the first SDC read behind a SPEF.
  suppress_message STA 1122
}

# Warnings of the SDC reader (an object that matches nothing, a command that
# does nothing) are collected and end the stage.
proc read_sdc_checked {file {mode ""}} {
  if {![file exists $file]} {
    flow_fail "constraints $file not found"
  }
  set options [expr {$mode eq "" ? {} : [list -mode $mode]}]
  sta::redirect_string_begin
  set status [catch {read_sdc {*}$options $file} message]
  set output [sta::redirect_string_end]
  puts -nonewline $output
  if {$status} {
    flow_fail "reading $file stopped: $message"
  }
  set misses [regexp -all -inline -line {^.*\[WARNING STA-[0-9]+\].*$} $output]
  if {[llength $misses] > 0} {
    flow_fail "[llength $misses] SDC line(s) in $file match nothing or do nothing: [join $misses {; }]"
  }
}

proc open_stage {odb_file {corners {}}} {
  global thread_count dont_use_cells sdc_file
  set_thread_count $thread_count
  read_libraries $corners
  if {![file exists $odb_file]} {
    flow_fail "checkpoint $odb_file not found"
  }
  read_db $odb_file
  read_sdc_checked $sdc_file
  set_dont_use $dont_use_cells
  set_wire_values
}

# M8 and M9 have no resistance in the platform's values, which stops the
# grid analysis, so they get the extraction rules' figures.
proc set_wire_values {} {
  global rc_script signal_layers clock_layers m8_resistance m9_resistance clock_wire_layer
  source $rc_script
  set_layer_rc -layer M8 -resistance $m8_resistance
  set_layer_rc -layer M9 -resistance $m9_resistance
  set_wire_rc -clock -layer $clock_wire_layer
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Behind the tree the port budgets count from the mean clock arrival, which
# needs the clock wires, so the constraints are read after the parasitics:
# those of a routed stage's SPEF, else estimates from the placement.
proc open_clocked_stage {odb_file {spef_file ""}} {
  global thread_count dont_use_cells timing_corners
  set_thread_count $thread_count
  read_libraries $timing_corners
  if {![file exists $odb_file]} {
    flow_fail "checkpoint $odb_file not found"
  }
  read_db $odb_file
  define_clocked_scenes
  set_dont_use $dont_use_cells
  set_wire_values
  if {$spef_file eq ""} {
    estimate_parasitics -placement
  } elseif {[file exists $spef_file]} {
    read_spef $spef_file
  } else {
    flow_fail "parasitics $spef_file not found"
  }
  read_clocked_constraints
}

# Both modes are timed behind the tree, each at both corners, so that hold
# repair also covers the shift mode, in which the two clocks are related.
# Wire values and parasitics reach only the scenes that exist, so these come
# first. The func mode takes the place of the first session's mode, and with
# it the constraints read so far.
proc define_clocked_scenes {} {
  global timing_corners corner_liberty

  # A mode with two scenes warns on each command that names none, and the
  # SDC's commands are meant for both
  suppress_message STA 1556
  set_mode func
  set_mode shift
  foreach corner $timing_corners {
    define_scene shift_$corner -mode shift -liberty [dict get $corner_liberty $corner]
  }
  set_mode func
}

# The scan enable is left free in both modes, so that no clock gate stops
# its clock and the shift paths into SI are timed in either. Sign-off's modes
# hold it by case analysis.
proc read_clocked_constraints {} {
  global sdc_file shift_sdc_file
  set ::clock_tree_built 1
  read_sdc_checked $sdc_file func
  free_scan_enable
  read_sdc_checked $shift_sdc_file shift
  set_mode shift
  free_scan_enable
  set_mode func
}

# Scenes of the two modes, as named above
proc clocked_scenes {} {
  global timing_corners
  return [concat $timing_corners [lmap corner $timing_corners {string cat shift_ $corner}]]
}

# Neither sign-off mode lets the scan enable switch, and in shift it has a
# whole 10 ns cycle, so its setup is left untimed here. Its hold and the
# paths into SI stay timed.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
}

proc master_base {master_name} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master_name {} base
  return $base
}

proc driver_iterm {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc vt_suffix {master_name} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master_name -> suffix]} {
    return $suffix
  }
  return ""
}

# ============================================================================
# Stage checks
# ============================================================================

# Before the chains are stitched, the scan inputs of the new scan flops are
# still open. Such pins are counted apart and pass until stitching. Behind
# the tree the timer also lists an input port that drives nothing (htrans[0],
# which the slave does not read) as an endpoint. Such ports are counted
# apart too.
proc check_constrained {open_scan_pins} {
  set block [ord::get_db_block]
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock
  set output [sta::redirect_string_end]
  set misses {}
  set open_pins 0
  set unused_inputs {}
  foreach line [split $output \n] {
    if {![regexp {^\s+(\S+)$} $line -> pin_name]} {
      continue
    }
    set iterm [$block findITerm $pin_name]
    if {$open_scan_pins && $iterm ne "NULL" && [$iterm getNet] eq "NULL" &&
        [[$iterm getMTerm] getName] in {SI SE}} {
      incr open_pins
      continue
    }
    set bterm [$block findBTerm $pin_name]
    if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" &&
        ([$bterm getNet] eq "NULL" || [llength [[$bterm getNet] getITerms]] == 0)} {
      lappend unused_inputs $pin_name
      continue
    }
    lappend misses $pin_name
  }
  if {[llength $misses] > 0} {
    flow_fail "[llength $misses] unconstrained endpoint(s), such as [join [lrange $misses 0 19] {, }]"
  }
  if {[regexp {There (is|are) ([0-9]+) unconstrained} $output] && $open_pins == 0 &&
      [llength $unused_inputs] == 0} {
    flow_fail "unconstrained endpoints reported but not listed:\n$output"
  }
  if {[llength $unused_inputs] > 0} {
    puts "check: input ports that drive nothing: [join $unused_inputs {, }]"
  }
  if {[regexp {([0-9]+) unclocked register} $output -> count]} {
    flow_fail "$count unclocked register or latch pin(s):\n[string range $output 0 4000]"
  }
  if {$open_pins > 0} {
    puts "check: every endpoint is constrained but $open_pins open scan pins of unstitched flops"
  } else {
    puts "check: every endpoint is constrained"
  }
}

proc check_macros {} {
  global sram_orientation
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  if {$grid <= 0} {
    set grid 1
  }
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {![$inst isFixed]} {
      flow_fail "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$inst getOrient] ne $sram_orientation} {
      flow_fail "macro $name has orientation [$inst getOrient], not $sram_orientation"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      flow_fail "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
      flow_fail "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
      set obox [$other getBBox]
      if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
          [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
        flow_fail "macro $name overlaps [$other getName]"
      }
    }
    lappend macros $inst
  }
  if {[llength $macros] == 0} {
    flow_fail "no macro found"
  }
  puts "check: [llength $macros] macros fixed, inside the core, on grid, apart"
}

# Every supply pin must sit on a supply net of its own kind. Once the grid is
# built, each supply net must also pass the grid check, on its shapes alone
# until the cells are legally placed and on the cells' pins after that.
proc check_supplies {grid_check} {
  global power_net ground_net
  set block [ord::get_db_block]
  set open 0
  set examples {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr open
        if {[llength $examples] < 10} {
          lappend examples "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$open > 0} {
    flow_fail "$open supply pin(s) not on a supply net, such as [join $examples {, }]"
  }
  if {$grid_check ne "none"} {
    set options [expr {$grid_check eq "shapes" ? "-floorplanning" : ""}]
    foreach net [list $power_net $ground_net] {
      if {[catch {check_power_grid -net $net {*}$options} message]} {
        flow_fail "supply net $net fails the grid check: $message"
      }
    }
  }
  puts "check: every supply pin is connected"
}

proc check_stage {grid_check {open_scan_pins 0}} {
  check_constrained $open_scan_pins
  check_macros
  check_supplies $grid_check
}

# ============================================================================
# Reports
# ============================================================================

proc cell_counts {} {
  set block [ord::get_db_block]
  set counts [dict create cells 0 area 0.0 R 0 L 0 SL 0 flops 0 scan 0]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    dict incr counts cells
    dict set counts area [expr {[dict get $counts area] +
      double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set vt [vt_suffix [$master getName]]
    if {$vt ne ""} {
      dict incr counts $vt
    }
    set base [master_base [$master getName]]
    if {[string match SDFH* $base]} {
      dict incr counts scan
    }
    if {[string match DFF* $base] || [string match SDF* $base]} {
      dict incr counts flops
    }
  }
  return $counts
}

proc core_utilization {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
      continue
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
  return [expr {$used / (double([$core dx]) * [$core dy])}]
}

proc report_paths {stage} {
  global build_dir
  file mkdir $build_dir/reports
  set prefix $build_dir/reports/$stage
  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > ${prefix}_setup_paths.rpt
  report_checks -path_delay max -group_path_count 20 -format end -digits 1 > ${prefix}_setup_ends.rpt
  report_checks -path_delay min -group_path_count 20 -format end -digits 1 > ${prefix}_hold_ends.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_electrical.rpt
}

# With a list of scenes, setup and hold slack of each scene are added
proc report_stage {stage {scenes {}}} {
  global build_dir
  file mkdir $build_dir/reports
  set counts [cell_counts]
  set cells [dict get $counts cells]
  set wns [expr {[sta::worst_slack_cmd max] * 1e12}]
  set tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  set metrics [dict create \
    stage        $stage \
    cells        $cells \
    area_um2     [format %.1f [dict get $counts area]] \
    utilization  [format %.4f [core_utilization]] \
    flops        [dict get $counts flops] \
    scan_flops   [dict get $counts scan] \
    rvt_share    [format %.3f [expr {double([dict get $counts R]) / $cells}]] \
    lvt_share    [format %.3f [expr {double([dict get $counts L]) / $cells}]] \
    slvt_share   [format %.3f [expr {double([dict get $counts SL]) / $cells}]] \
    wns_ps       [format %.1f [expr {min($wns, 0.0)}]] \
    worst_ps     [format %.1f $wns] \
    tns_ps       [format %.1f [expr {min($tns, 0.0)}]] \
    hold_ps      [format %.1f $hold]]
  foreach scene $scenes {
    dict set metrics setup_${scene}_ps [format %.1f [worst_slack -max -scene $scene]]
    dict set metrics hold_${scene}_ps  [format %.1f [worst_slack -min -scene $scene]]
  }
  set file [open $build_dir/reports/$stage.metrics w]
  dict for {key value} $metrics {
    puts $file [format "%-12s %s" $key $value]
  }
  close $file
  dict for {key value} $metrics {
    puts [format "metric %-12s %s" $key $value]
  }
}
