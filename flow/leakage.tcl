# ----------------------------------------------------------------------------
# leakage.tcl  Vt swaps for leakage on the routed layout
# ----------------------------------------------------------------------------

source flow/config.tcl
source flow/common.tcl

open_clocked_stage $build_dir/9_eco.odb $build_dir/9_eco.spef

set block [ord::get_db_block]
set db    [ord::get_db]
file mkdir $build_dir/reports

# ============================================================================
# Starting point
# ============================================================================

# Standard-cell leakage at SS in uW, the macros' share taken off the total
proc cell_leakage_uw {scene} {
  set power [sta::design_power $scene]
  return [expr {([lindex $power 2] - [lindex $power 18]) * 1e6}]
}

# A slew margin holds the swaps below the Liberty limit
if {$leakage_slew_margin > 0} {
  set_max_transition [expr {$liberty_max_slew * (100 - $leakage_slew_margin) / 100.0}] [current_design]
}

set start_counts  [cell_counts]
set start_leakage [cell_leakage_uw SS]
foreach scene [clocked_scenes] {
  puts [format "leakage: before, %-9s setup %7.1f ps, hold %6.1f ps" $scene \
    [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
puts [format "leakage: before, SLVT %d, LVT %d, RVT %d cells, SS cell leakage %.1f uW" \
  [dict get $start_counts SL] [dict get $start_counts L] [dict get $start_counts R] $start_leakage]

# Slack that every swap must leave, in ps
set leakage_setup_margin 20
set leakage_hold_margin  5

set setup_start [worst_slack -max]
if {$setup_start < $leakage_setup_margin} {
  flow_fail [format "setup slack %.1f ps is already below the margin of %.1f ps" $setup_start $leakage_setup_margin]
}
set hold_start [worst_slack -min]
if {$hold_start < $leakage_hold_margin} {
  flow_fail [format "hold slack %.1f ps is already below the margin of %.1f ps" $hold_start $leakage_hold_margin]
}

# ============================================================================
# Candidates
# ============================================================================

# A flavour replaces a cell only if it has the same size and the same pin
# shapes, so that the routed wires still land on every pin.
proc master_shapes {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend shapes [$mterm getName] [lsort $boxes]
  }
  return $shapes
}

set footprints [dict create]
proc flavour {master vt} {
  global db footprints
  set name [regsub {_ASAP7_75t_(R|L|SL)$} [$master getName] _ASAP7_75t_$vt]
  if {![dict exists $footprints $name]} {
    set other [$db findMaster $name]
    if {$other ne "NULL" && [master_shapes $other] ne [master_shapes $master]} {
      set other NULL
    }
    dict set footprints $name $other
  }
  return [dict get $footprints $name]
}

# Clock gates and every other cell on a clock path keep their flavour, since
# a slower clock cell would move the clock arrivals that the port budgets and
# the hold repair were built on. Cells under dont_touch keep theirs too.
set candidates {}
set clock_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [vt_suffix [$master getName]] ni {SL L}} {
    continue
  }
  if {[$inst isDoNotTouch]} {
    continue
  }

  # The swapped cell's own pins, and the drivers of its inputs, whose load
  # changes with the new input pins
  set pins {}
  set on_clock 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if {[sta::is_clock $pin]} {
      if {[$iterm isOutputSignal]} {
        set on_clock 1
      }
      continue
    }
    lappend pins [$iterm getName]
    if {[$iterm isInputSignal]} {
      set driver [driver_iterm [$iterm getNet]]
      if {$driver ne "NULL"} {
        lappend pins [$driver getName]
      }
    }
  }
  if {$on_clock} {
    incr clock_cells
    continue
  }
  if {[llength $pins] == 0} {
    continue
  }
  set slack [tcl::mathfunc::min {*}[lmap name $pins {get_property [get_pins $name] slack_max}]]
  lappend candidates [list $inst [vt_suffix [$master getName]] [lsort -unique $pins] $slack]
}
puts "leakage: [llength $candidates] SLVT and LVT cells to try, $clock_cells clock path cells kept"

# ============================================================================
# Swaps
# ============================================================================

# Each swap is kept only if every pin that it touches keeps the setup margin
# and the hold margin in every scene. A cell on a path that misses the hold
# margin already keeps its flavour too.
proc try_flavour {inst vt pins} {
  global leakage_setup_margin leakage_hold_margin
  set old [$inst getMaster]
  set new [flavour $old $vt]
  if {$new eq "NULL"} {
    return 0
  }
  $inst swapMaster $new
  foreach name $pins {
    set pin [get_pins $name]
    if {[get_property $pin slack_max] < $leakage_setup_margin ||
        [get_property $pin slack_min] < $leakage_hold_margin} {
      $inst swapMaster $old
      return 0
    }
  }
  return 1
}

# Cells with the most slack go first, SLVT before LVT. The first master of
# each swapped cell is kept, to take the swap back if needed.
set swapped [dict create]
set swaps   [dict create SL-R 0 SL-L 0 L-R 0 kept 0]
foreach from {SL L} {
  foreach candidate [lsort -real -decreasing -index 3 $candidates] {
    lassign $candidate inst vt pins slack
    if {$vt ne $from || $slack < $leakage_setup_margin} {
      continue
    }
    set first [[$inst getMaster] getName]
    if {[try_flavour $inst R $pins]} {
      dict incr swaps $from-R
    } elseif {$from eq "SL" && [try_flavour $inst L $pins]} {
      dict incr swaps SL-L
    } else {
      dict incr swaps kept
      continue
    }
    dict set swapped [$inst getName] $first
  }
}
puts "leakage: [dict get $swaps SL-R] SLVT to RVT, [dict get $swaps SL-L] SLVT to LVT,\
  [dict get $swaps L-R] LVT to RVT, [dict get $swaps kept] kept"

# ============================================================================
# Swaps taken back
# ============================================================================

proc revert_instance {name} {
  global swapped block db
  if {![dict exists $swapped $name]} {
    return 0
  }
  [$block findInst $name] swapMaster [$db findMaster [dict get $swapped $name]]
  dict unset swapped $name
  return 1
}

# Small changes that no pin of a swap shows, such as the clock pin load of a
# swapped flop on its leaf buffer, can still take a path below a margin. The
# swapped cells on such paths get their first flavour back, until no path is
# below.
proc revert_on_paths {delay margin} {
  set reverted 0
  set ends [find_timing_paths -path_delay $delay -slack_max $margin -sort_by_slack \
    -group_path_count 1000 -endpoint_path_count 1]
  foreach end $ends {
    foreach point [get_property $end points] {
      incr reverted [revert_instance [get_full_name [[get_property $point pin] instance]]]
    }
  }
  return $reverted
}

# A weaker flavour can also break a slew or load limit of the Liberty. The
# swapped cell at such a pin, and the driver of its net, get their flavour
# back.
proc revert_on_limits {} {
  global block
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set report [sta::redirect_string_end]
  set reverted 0
  foreach {line pin_name} [regexp -all -inline -line {^(\S+/\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)$} $report] {
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL"} {
      flow_fail "limit violation on $pin_name, which is not an instance pin"
    }
    incr reverted [revert_instance [[$iterm getInst] getName]]
    set driver [driver_iterm [$iterm getNet]]
    if {$driver ne "NULL"} {
      incr reverted [revert_instance [[$driver getInst] getName]]
    }
  }
  return $reverted
}

set reverted 0
for {set round 1} {$round <= 10} {incr round} {
  set count [expr {[revert_on_paths max $leakage_setup_margin] + [revert_on_paths min $leakage_hold_margin] +
                   [revert_on_limits]}]
  if {$count == 0} {
    break
  }
  incr reverted $count
}
puts "leakage: $reverted swaps taken back on paths below a margin or at a broken limit"

# ============================================================================
# Timing and electrical checks
# ============================================================================

foreach scene [clocked_scenes] {
  set setup_slack [worst_slack -max -scene $scene]
  set hold_slack  [worst_slack -min -scene $scene]
  puts [format "leakage: after,  %-9s setup %7.1f ps, hold %6.1f ps" $scene $setup_slack $hold_slack]
  if {$setup_slack < $leakage_setup_margin} {
    flow_fail [format "setup slack %.1f ps in scene %s is below the margin" $setup_slack $scene]
  }
  if {$hold_slack < $leakage_hold_margin} {
    flow_fail [format "hold slack %.1f ps in scene %s is below the margin" $hold_slack $scene]
  }
}
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] +
                      [sta::max_fanout_violation_count]}]
if {$electrical > 0} {
  flow_fail "$electrical slew, capacitance or fanout violations after the swaps"
}

set end_counts  [cell_counts]
set end_leakage [cell_leakage_uw SS]
puts [format "leakage: after,  SLVT %d, LVT %d, RVT %d cells, SS cell leakage %.1f uW (%.1f%% less)" \
  [dict get $end_counts SL] [dict get $end_counts L] [dict get $end_counts R] $end_leakage \
  [expr {100.0 * (1.0 - $end_leakage / $start_leakage)}]]

# ============================================================================
# Fill
# ============================================================================

# The fillers took the implant of their neighbours, which has changed, so
# they are placed again. They carry no signal pins.
remove_fillers
filler_placement $filler_masters
global_connect
if {[catch {check_placement -verbose} message]} {
  flow_fail "placement is not legal after the fill: $message"
}

# ============================================================================
# Checkpoint and reports
# ============================================================================

# Only masters of the same footprint changed and no wire moved, so the
# extracted parasitics of the ECO stage still hold.
write_db      $build_dir/10_leakage.odb.new
write_def     $build_dir/10_leakage.def
write_verilog -remove_cells $filler_masters $build_dir/10_leakage.v
file copy -force $build_dir/9_eco.spef $build_dir/10_leakage.spef

check_stage placed
report_clock_skew -digits 1 > $build_dir/reports/10_leakage_skew.rpt
report_paths 10_leakage
report_cell_usage -verbose > $build_dir/reports/10_leakage_cells.rpt
report_stage 10_leakage [clocked_scenes]
file rename -force $build_dir/10_leakage.odb.new $build_dir/10_leakage.odb
