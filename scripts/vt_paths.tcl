# ----------------------------------------------------------------------------
# vt_paths.tcl  Vt mix on the worst setup paths and adder cones
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] check_common.tcl]

set def_file    [input_file DEF]
set spef_file   [input_file SPEF]
set sdc_file    [input_file SDC]
set report_file [output_file REPORT]
set path_count  [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 200}]
if {![string is integer -strict $path_count] || $path_count < 1} {
  check_fail "PATH_COUNT $path_count is no positive whole number"
}

# Registers whose data-input cones are reported, back to the registers before
set cones {
  accumulator {u_accumulators.accumulator*/D}
  "lane sum"  {u_corr_array.lane_sum*/D}
}

# ============================================================================
# Design and timing at SS
# ============================================================================

# The kit's Liberty has timing groups on output pins, and no LEF master
# needs a warning here
suppress_message STA 1212
suppress_message ORD 2011

read_kit_lefs
foreach liberty [kit_liberty SS] {
  if {[catch {read_liberty $liberty} message]} {
    check_fail "reading $liberty: $message"
  }
}
if {[catch {read_def $def_file} message]} {
  check_fail "reading $def_file: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  check_fail "$def_file holds no placed design"
}

# A SPEF of another layout reads with warnings only, so every warning fails
sta::redirect_string_begin
set status [catch {read_spef $spef_file} message]
set output [sta::redirect_string_end]
if {$status} {
  check_fail "reading $spef_file: $message"
}
set warnings [regexp -all -inline -line {^.*\[WARNING [A-Z]+-[0-9]+\].*$} $output]
if {[llength $warnings] > 0} {
  check_fail "$spef_file does not fit $def_file, [llength $warnings] warnings such as [lindex $warnings 0]"
}

# The port budgets count from the mean clock arrival of the built tree, which
# needs the parasitics, so the constraints come last
set clock_tree_built 1
if {[catch {read_sdc $sdc_file} message]} {
  check_fail "reading $sdc_file: $message"
}
if {[llength [all_clocks]] == 0} {
  check_fail "$sdc_file defines no clock"
}

# ============================================================================
# Vt of a cell
# ============================================================================

# Class of a master: SL, L or R for logic, reg for a clocked cell of any Vt
# (kept apart as reg_SL and so on), macro or physical
set master_kind [dict create]
proc kind_of {master_name} {
  global master_kind
  if {[dict exists $master_kind $master_name]} {
    return [dict get $master_kind $master_name]
  }
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    check_fail "master $master_name is in no LEF"
  }
  set class [cell_class $master]
  if {$class eq "unknown"} {
    check_fail "master $master_name has no known Vt class"
  }
  if {$class in {SL L R}} {
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "CLOCK"} {
        set class reg_$class
        break
      }
    }
  }
  dict set master_kind $master_name $class
  return $class
}

proc empty_mix {} {
  return [dict create SL 0 L 0 R 0 reg_SL 0 reg_L 0 reg_R 0 macro 0 physical 0]
}

set block_mix [empty_mix]
foreach inst [$block getInsts] {
  dict incr block_mix [kind_of [[$inst getMaster] getName]]
}

# ============================================================================
# Worst setup paths
# ============================================================================

# One path per endpoint and path group, then the worst over all groups. Each
# path is read out at once, because the timer may rebuild its search data at
# a later query and leave the paths dangling.
set path_ends [find_timing_paths -path_delay max -group_path_count $path_count \
                 -endpoint_path_count 1 -sort_by_slack]
set ranked {}
foreach path_end $path_ends {
  set slack    [$path_end slack]
  set end_name [get_full_name [$path_end pin]]
  if {![string is double -strict $slack]} {
    check_fail "no setup slack at $end_name"
  }
  set pins [[$path_end path] pins]
  if {[llength $pins] == 0} {
    check_fail "the path to $end_name has no pins"
  }
  set iterms [lmap pin $pins {
    expr {[string first / [get_full_name $pin]] < 0 ? "NULL" : [sta::sta_to_db_pin $pin]}
  }]
  lappend ranked [list $slack $end_name $iterms]
}
set ranked [lrange [lsort -real -index 0 $ranked] 0 [expr {$path_count - 1}]]
if {[llength $ranked] < $path_count} {
  check_fail "only [llength $ranked] setup endpoints found, $path_count asked for"
}

proc register_stem {cell_name} {
  regsub {\$.*$} $cell_name {} stem
  regsub -all {\[[0-9]+\]} $stem {[*]} stem
  regsub {(\[\*\])+$} $stem {} stem
  return $stem
}

# The pins of a path run from the endpoint back to the clock port. The data
# path ends at the clock pin of the launching register or SRAM, or at an
# input port.
set path_cells [dict create]
set endpoints  [dict create]
foreach item $ranked {
  lassign $item slack end_name iterms
  set stem [register_stem [lindex [split $end_name /] 0]]
  if {![dict exists $endpoints $stem]} {
    dict set endpoints $stem [list 0 $slack]
  }
  lassign [dict get $endpoints $stem] count worst
  dict set endpoints $stem [list [incr count] [expr {min($worst, $slack)}]]

  set endpoint 1
  foreach iterm $iterms {
    if {$iterm eq "NULL"} {
      break
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    dict set path_cells [$inst getName] $master
    if {!$endpoint && ![$iterm isOutputSignal] && [kind_of $master] ni {SL L R}} {
      break
    }
    set endpoint 0
  }
}

set path_mix [empty_mix]
dict for {name master_name} $path_cells {
  dict incr path_mix [kind_of $master_name]
}
set worst_slack [lindex $ranked 0 0]
set last_slack  [lindex $ranked end 0]

# ============================================================================
# Cones of the adders
# ============================================================================

# The fan-in of the data pins stops at registers, SRAMs and ports, so the
# registers before the cone come with it and are counted apart
set cone_results {}
foreach {label pattern} $cones {
  set pins [get_pins -quiet $pattern]
  if {[llength $pins] == 0} {
    check_fail "no pin matches $pattern"
  }
  set cells [get_fanin -to $pins -flat -only_cells]
  set mix [empty_mix]
  foreach cell $cells {
    dict incr mix [kind_of [get_property $cell ref_name]]
  }

  set cone_ends [find_timing_paths -to $pins -path_delay max -group_path_count 1 -endpoint_path_count 1]
  if {[llength $cone_ends] == 0} {
    check_fail "no setup path ends at $pattern"
  }
  set slack [[lindex $cone_ends 0] slack]
  if {![string is double -strict $slack]} {
    check_fail "no setup slack at $pattern"
  }

  set ranked_ends 0
  foreach item $ranked {
    if {[string match $pattern [lindex $item 1]]} {
      incr ranked_ends
    }
  }
  lappend cone_results [list $label [llength $pins] $mix $slack $ranked_ends]
}

# ============================================================================
# Report
# ============================================================================

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

proc mix_line {label kind mix slack} {
  set prefix [expr {$kind eq "clocked" ? "reg_" : ""}]
  set total 0
  foreach vt {SL L R} {
    incr total [dict get $mix $prefix$vt]
  }
  set shares {}
  foreach vt {SL L R} {
    lappend shares [format "%5d %5.1f%%" [dict get $mix $prefix$vt] \
      [expr {$total > 0 ? 100.0 * [dict get $mix $prefix$vt] / $total : 0.0}]]
  }
  return [format "%-22s %-10s %7d  %s  %s  %s  %9s" $label $kind $total {*}$shares $slack]
}

set lines {}
lappend lines "Vt mix on the worst setup paths of [$block getName], SS corner"
lappend lines "layout       $def_file"
lappend lines "parasitics   $spef_file"
lappend lines "constraints  $sdc_file"
lappend lines ""
lappend lines "Cells are counted once in each set. Path cells run from the launching"
lappend lines "register or input port to the endpoint. Cone cells are the fan-in of the"
lappend lines "data pins back to the registers before them, which are counted apart."
lappend lines "Clocked cells are flops, latches and clock gates."
lappend lines "Slack is the worst setup slack of the set in ps."
lappend lines ""
lappend lines [format "%-22s %-10s %7s  %11s  %11s  %11s  %9s" set kind cells SLVT LVT RVT slack]
lappend lines [mix_line block logic $block_mix [ps $worst_slack]]
lappend lines [mix_line block clocked $block_mix ""]
lappend lines [mix_line "worst $path_count paths" logic $path_mix [ps $worst_slack]]
lappend lines [mix_line "worst $path_count paths" clocked $path_mix ""]
foreach result $cone_results {
  lassign $result label endpoint_count mix slack
  lappend lines [mix_line "$label cone" logic $mix [ps $slack]]
  lappend lines [mix_line "$label cone" clocked $mix ""]
}
lappend lines ""
lappend lines [format "The worst %d endpoints have setup slack from %s to %s ps." \
  $path_count [ps $worst_slack] [ps $last_slack]]
foreach result $cone_results {
  lassign $result label endpoint_count mix slack ranked_ends
  lappend lines [format "%d of them are among the %d %s registers." $ranked_ends $endpoint_count $label]
}
lappend lines ""
lappend lines "Endpoints of the worst paths by register"
lappend lines [format "  %-52s %6s %9s" register count slack]
foreach stem [lsort [dict keys $endpoints]] {
  lassign [dict get $endpoints $stem] count worst
  lappend lines [format "  %-52s %6d %9s" $stem $count [ps $worst]]
}

set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
exit 0
