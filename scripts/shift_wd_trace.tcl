# ----------------------------------------------------------------------------
# shift_wd_trace.tcl  SRAM write data timing in scan shift
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] check_common.tcl]

set def_file    [input_file DEF]
set spef_file   [input_file SPEF]
set sdc_file    [input_file SDC]
set report_file [output_file REPORT]

# Only one corner's Liberty and parasitics may be loaded, because with
# several corners in one session the timer mixes their delays
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "FF"}]
if {$corner ni {SS TT FF}} {
  check_fail "CORNER $corner is none of SS, TT, FF"
}
set check [dict get {FF hold SS setup TT hold} $corner]
set path_delay [dict get {hold min setup max} $check]

# ============================================================================
# Design and timing
# ============================================================================

suppress_message STA 1212
suppress_message STA 1010
suppress_message ORD 2011

read_kit_lefs
foreach liberty [kit_liberty $corner] {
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

set clock_tree_built 1
if {[catch {read_sdc $sdc_file} message]} {
  check_fail "reading $sdc_file: $message"
}
if {[llength [all_clocks]] == 0} {
  check_fail "$sdc_file defines no clock"
}

# ============================================================================
# Helpers
# ============================================================================

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

proc sim_value {name} {
  return [sta::pin_sim_logic_value [sta::find_pin $name]]
}

proc driver_pin {name} {
  set net [get_nets -of_objects [get_pins $name]]
  set drivers [get_pins -of_objects $net -filter "direction==output"]
  if {[llength $drivers] != 1} {
    check_fail "net at $name has [llength $drivers] drivers"
  }
  return [get_full_name [lindex $drivers 0]]
}

# State of the unconditioned clock to gated clock arc of a gate
proc gate_arc_state {gate} {
  set found ""
  set vertex [lindex [[sta::find_pin $gate/CLK] vertices] 0]
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[get_full_name [[$edge to] pin]] eq "$gate/GCLK" && [$edge role] eq "combinational" && [$edge cond] eq ""} {
      set found [expr {[$edge is_disabled_constant] ? "disabled" : "enabled"}]
    }
  }
  $edges finish
  if {$found eq ""} {
    check_fail "$gate has no unconditioned CLK to GCLK arc"
  }
  return $found
}

proc unconstrained_count {} {
  sta::redirect_string_begin
  check_setup -unconstrained_endpoints
  set output [sta::redirect_string_end]
  if {[regexp {There are ([0-9]+) unconstrained endpoints} $output -> count]} {
    return $count
  }
  return 0
}

# Worst path at each write data pin, or nothing where none is timed
proc write_pin_paths {ram} {
  global path_delay
  set rows {}
  foreach pin [get_pins $ram/wd_in*] {
    set path_ends [find_timing_paths -to $pin -path_delay $path_delay -group_path_count 1 -endpoint_path_count 1]
    set path_end [lindex $path_ends 0]
    if {$path_end eq "" || [$path_end is_unconstrained]} {
      continue
    }
    lappend rows [list [ps [$path_end slack]] [get_full_name [get_property $path_end startpoint]] [get_full_name $pin]]
  }
  return [lsort -real -index 0 $rows]
}

proc unconstrained_paths {ram} {
  set count 0
  foreach pin [get_pins $ram/wd_in*] {
    set path_ends [find_timing_paths -to $pin -path_delay min -unconstrained -group_path_count 1 -endpoint_path_count 1]
    incr count [llength $path_ends]
  }
  return $count
}

# ============================================================================
# SRAMs and their clock gates
# ============================================================================

set rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend rams [string map {\\ ""} [$inst getName]]
  }
}
set rams [lsort $rams]
if {[llength $rams] == 0} {
  check_fail "$def_file holds no $sram_master"
}

set gates {}
foreach ram $rams {
  set clock_driver [driver_pin $ram/clk]
  if {![string match */GCLK $clock_driver]} {
    check_fail "$ram/clk is driven by $clock_driver, not by a clock gate"
  }
  dict set gates $ram [string range $clock_driver 0 end-5]
}

# ============================================================================
# Reading with the constraints as written
# ============================================================================

set lines {}
lappend lines "SRAM write data in scan shift, $check at the $corner corner"
lappend lines "layout       $def_file"
lappend lines "parasitics   $spef_file"
lappend lines "constraints  $sdc_file"
lappend lines ""

set scan_enable [get_ports scan_en]
if {[llength $scan_enable] != 1} {
  check_fail "the layout has no scan_en port"
}
if {[sim_value scan_en] ne "1"} {
  check_fail "$sdc_file does not hold scan_en at 1, so it is no shift mode"
}

proc sram_rows {label} {
  global rams gates lines path_delay
  lappend lines $label
  lappend lines [format "  %-36s %3s %3s %3s %3s  %-8s %5s %5s %9s %9s" SRAM SE ENA ce we "GCLK arc" timed untim "worst ps" "median ps"]
  set all {}
  foreach ram $rams {
    set gate [dict get $gates $ram]
    set rows [write_pin_paths $ram]
    set timed [llength $rows]
    set untimed 0
    if {$timed == 0} {
      set untimed [unconstrained_paths $ram]
    }
    set worst "--"
    set median "--"
    if {$timed > 0} {
      set worst [format %.1f [lindex $rows 0 0]]
      set median [format %.1f [lindex $rows [expr {$timed / 2}] 0]]
      lappend all {*}$rows
    }
    lappend lines [format "  %-36s %3s %3s %3s %3s  %-8s %5d %5d %9s %9s" \
      [string map {.u_ram ""} $ram] [sim_value $gate/SE] [sim_value $gate/ENA] \
      [sim_value $ram/ce_in] [sim_value $ram/we_in] [gate_arc_state $gate] $timed $untimed $worst $median]
  }
  lappend lines "  unconstrained endpoints of the design  [unconstrained_count]"
  set worst ""
  foreach path_end [find_timing_paths -path_delay $path_delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] {
    if {![$path_end is_unconstrained] && ($worst eq "" || [$path_end slack] < [$worst slack])} {
      set worst $path_end
    }
  }
  if {$worst eq ""} {
    check_fail "no timed path in the design"
  }
  lappend lines [format "  worst path of the design  %7.1f  %s to %s" [ps [$worst slack]] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [$worst pin]]]
  lappend lines ""
  return [lsort -real -index 0 $all]
}

set written [sram_rows "Constraints as written"]

# ============================================================================
# Reading with the clock gates' test enable left free
# ============================================================================

# The scan_en tree is walked through buffers and inverters. Every leaf except
# a clock gate's SE pin gets the constant that scan_en 1 gives it, so only
# the gates' CLK to GCLK arcs change.
set leaves {}
set pending [list [list [get_nets scan_en] 1]]
while {[llength $pending] > 0} {
  set pending [lassign $pending item]
  lassign $item net value
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    if {[[sta::find_pin [get_full_name $pin]] is_top_level_port]} {
      continue
    }
    set inst [get_cells -of_objects $pin]
    set cell [get_property $inst ref_name]
    if {[regexp {^(BUF|HB|INV)} $cell]} {
      set next_value [expr {[regexp {^INV} $cell] ? 1 - $value : $value}]
      set output_pin [get_pins -of_objects $inst -filter "direction==output"]
      lappend pending [list [get_nets -of_objects $output_pin] $next_value]
    } else {
      lappend leaves [list [get_full_name $pin] $cell $value]
    }
  }
}

set gate_leaves 0
set other_leaves 0
unset_case_analysis $scan_enable
foreach leaf $leaves {
  lassign $leaf pin cell value
  if {[string match ICG* $cell] && [string match */SE $pin]} {
    incr gate_leaves
    continue
  }
  set_case_analysis $value [get_pins $pin]
  incr other_leaves
}
if {$gate_leaves == 0} {
  check_fail "scan_en reaches no clock gate SE pin"
}

set free [sram_rows "Clock gates' SE free, $gate_leaves gate pins, $other_leaves other scan_en loads held"]

# Worst write data paths with the gates free
lappend lines "Worst write data paths, clock gates' SE free"
foreach row [lrange $free 0 4] {
  lassign $row slack start end
  lappend lines [format "  %7.1f  %-44s %s" $slack $start $end]
}
lappend lines ""

# ============================================================================
# Verdict
# ============================================================================

set pins [llength [get_pins -of_objects [get_cells $rams] -filter "name=~wd_in*"]]
set faults 0
if {[llength $free] != $pins} {
  lappend lines "shift-wd-trace: FAIL, [expr {$pins - [llength $free]}] of $pins write data pins untimed with the gates free"
  set faults 1
} else {
  set worst [lindex $free 0]
  lappend lines [format "shift-wd-trace: %d of %d write data pins timed as written, %d with the gates free, worst %s %.1f ps at %s" \
    [llength $written] $pins [llength $free] $check [lindex $worst 0] [lindex $worst 2]]
}

set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
exit $faults
