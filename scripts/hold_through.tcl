# ----------------------------------------------------------------------------
# hold_through.tcl  Worst slack of paths through listed nets and pins
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] check_common.tcl]

set def_file    [input_file DEF]
set spef_file   [input_file SPEF]
set sdc_file    [input_file SDC]
set names_file  [input_file NAMES]
set report_file [output_file REPORT]

# Only one corner's Liberty and parasitics may be loaded, because with
# several corners in one session the timer mixes their delays
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "FF"}]
if {$corner ni {SS TT FF}} {
  check_fail "CORNER $corner is none of SS, TT, FF"
}
set check [expr {[info exists ::env(CHECK)] && $::env(CHECK) ne "" ? $::env(CHECK) : [dict get {FF hold SS setup TT hold} $corner]}]
if {$check ni {hold setup}} {
  check_fail "CHECK $check is neither hold nor setup"
}
set path_delay [dict get {hold min setup max} $check]

# Names, one a line
set channel [open $names_file]
set names {}
foreach line [split [read $channel] \n] {
  set name [string trim [regsub {#.*$} $line ""]]
  if {$name ne ""} {
    lappend names $name
  }
}
close $channel
if {[llength $names] == 0} {
  check_fail "$names_file lists no name"
}

# ============================================================================
# Design and timing
# ============================================================================

# The kit's Liberty has timing groups on output pins, the two clocks share
# no period, and no LEF master needs a warning here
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

# The port budgets count from the mean clock arrival of the built tree
set clock_tree_built 1
if {[catch {read_sdc $sdc_file} message]} {
  check_fail "reading $sdc_file: $message"
}
if {[llength [all_clocks]] == 0} {
  check_fail "$sdc_file defines no clock"
}

# ============================================================================
# Worst path through each name
# ============================================================================

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# A net comes before a pin of the same name, so a port's name stands for
# every pin on its net
proc find_point {name} {
  set net [sta::find_net $name]
  if {$net ne "NULL" && $net ne ""} {
    return [list net $net]
  }
  set pin [sta::find_pin $name]
  if {$pin ne "NULL" && $pin ne ""} {
    return [list [expr {[$pin is_top_level_port] ? "port" : "pin"}] $pin]
  }
  return {}
}

set rows {}
set missing {}
set untimed {}
foreach name $names {
  set point [find_point $name]
  if {$point eq ""} {
    lappend missing $name
    continue
  }
  lassign $point kind object

  # One path per group, the worst of them kept
  set path_ends [find_timing_paths -through $object -path_delay $path_delay \
                   -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  set worst ""
  foreach path_end $path_ends {
    # Unconstrained ends carry an infinite slack
    set slack [$path_end slack]
    if {![string is double -strict $slack] || abs($slack) > 1e-6} {
      continue
    }
    if {$worst eq "" || $slack < [$worst slack]} {
      set worst $path_end
    }
  }
  if {$worst eq ""} {
    lappend untimed $name
    continue
  }
  set start [get_full_name [get_property $worst startpoint]]
  set end   [get_full_name [$worst pin]]
  lappend rows [list $name $kind [ps [$worst slack]] $start $end]
}

# ============================================================================
# Report
# ============================================================================

set lines {}
lappend lines "Worst $check slack through listed points, $corner corner"
lappend lines "layout       $def_file"
lappend lines "parasitics   $spef_file"
lappend lines "constraints  $sdc_file"
lappend lines "names        $names_file, [llength $names] listed"
lappend lines ""
set name_width 24
foreach name $names {
  set name_width [expr {max($name_width, [string length $name])}]
}
lappend lines [format "  %-*s %-4s %9s  %-44s %s" $name_width name kind "slack ps" startpoint endpoint]
foreach row [lsort -real -index 2 $rows] {
  lassign $row name kind slack start end
  lappend lines [format "  %-*s %-4s %9.1f  %-44s %s" $name_width $name $kind $slack $start $end]
}
foreach name $missing {
  lappend lines [format "  %-*s not found in %s" $name_width $name $def_file]
}
foreach name $untimed {
  lappend lines [format "  %-*s no $check path timed through it" $name_width $name]
}
lappend lines ""

set faults [expr {[llength $missing] + [llength $untimed]}]
if {$faults > 0} {
  lappend lines "hold-through: FAIL, [llength $missing] name(s) not found, [llength $untimed] without a timed path"
} else {
  set worst_row [lindex [lsort -real -index 2 $rows] 0]
  lappend lines [format "hold-through: %d name(s) timed, worst %s slack %.1f ps through %s" \
    [llength $rows] $check [lindex $worst_row 2] [lindex $worst_row 0]]
}

set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
exit [expr {$faults > 0}]
