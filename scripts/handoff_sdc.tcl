# ----------------------------------------------------------------------------
# handoff_sdc.tcl  Stand-alone constraints of one mode and corner
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] check_common.tcl]

set mode       $::env(MODE)
set corner     $::env(CORNER)
set sdc_file   [input_file SDC]
set def_file   [input_file DEF]
set spef_file  [input_file SPEF]
set output     [output_file OUTPUT]
set top_module eqf_top

# ============================================================================
# Layout at one corner
# ============================================================================

foreach liberty [kit_liberty $corner] {
  if {[catch {read_liberty $liberty} message]} {
    check_fail "reading $liberty: $message"
  }
}
# The reference registers are chosen from clock arrivals that differ by
# hundredths of a ps between a session on the DEF and one on the netlist,
# and two registers equally near the mean can differ by ps in their late
# arrival. Where REFERENCE_NETLIST names the timing netlist, the script runs
# in the timer alone and reads it, as the check of these files does.
if {[info exists ::env(REFERENCE_NETLIST)] && $::env(REFERENCE_NETLIST) ne ""} {
  set netlist_file [input_file REFERENCE_NETLIST]
  if {[catch {read_verilog $netlist_file} message] || [catch {link_design $top_module} message]} {
    check_fail "reading $netlist_file: $message"
  }
} else {
  read_layout $def_file
}
if {[catch {read_spef $spef_file} message]} {
  check_fail "reading $spef_file: $message"
}

# ============================================================================
# Sign-off constraints
# ============================================================================

# Read as sign-off reads them, behind the routed tree. A port load set by the
# constraints is timed right only once the parasitics are read again.
set ::clock_tree_built 1
sta::redirect_string_begin
set status [catch {read_sdc $sdc_file} message]
set log [sta::redirect_string_end]
if {$status} {
  check_fail "reading $sdc_file stopped: $message"
}
set warnings [regexp -all -inline -line {^.*\[WARNING STA-[0-9]+\].*$} $log]
if {[llength $warnings] > 0} {
  check_fail "$sdc_file gives [llength $warnings] warning(s): [join $warnings {; }]"
}
read_spef $spef_file

# The reference register of each clock, as the timer holds it
set written [file rootname $output]_signoff.sdc
write_sdc -digits 6 $written
set channel [open $written]
set effective [read $channel]
close $channel
file delete $written
set reference [dict create]
foreach {line clock pin} [regexp -all -inline -line \
    {^set_(?:input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{(\S+)\}\].*$} $effective] {
  dict set reference $clock $pin 1
}

# Arrival of each clock at its reference register, in ps. The timer counts a
# -max budget from the late arrival and a -min budget from the early one, for
# inputs and outputs alike.
set arrivals [dict create]
dict for {clock pins} $reference {
  if {[dict size $pins] != 1} {
    check_fail "clock $clock has [dict size $pins] reference registers: [dict keys $pins]"
  }
  set pin_name [lindex [dict keys $pins] 0]
  set pin [get_pins $pin_name]
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  set mean  [mean_clock_arrival $clock]
  if {![string is double -strict $early] || ![string is double -strict $late] || $early > $late} {
    check_fail "no arrival of $clock at $pin_name (early '$early', late '$late')"
  }
  dict set arrivals $clock [dict create pin $pin_name early $early late $late mean $mean]
  puts [format "handoff: %s %s at %s, mean %.3f ps, reference %s early %.3f late %.3f" \
    $mode $corner $clock $mean $pin_name $early $late]
}
if {[dict size $arrivals] == 0} {
  check_fail "$sdc_file sets no port budget against a reference register"
}

# ============================================================================
# Stand-alone copy
# ============================================================================

# Every budget line that names a clock through a variable of sign-off's SDC
# procedures gets the clock and the number the timer uses.
proc delay_value {command side budget arrival} {
  set time [dict get $arrival [expr {$side eq "-max" ? "late" : "early"}]]
  set value [expr {$command eq "set_input_delay" ? $budget + $time : $budget - $time}]
  return [format %.3f $value]
}

set channel [open $sdc_file]
set lines [split [string trimright [read $channel] \n] \n]
close $channel

set outside [dict create]
set body {}
set replaced 0
set clock_tree_noted 0
foreach line $lines {
  if {[regexp {^\s*source\s} $line]} {
    continue
  }
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable clock]} {
    if {![dict exists $arrivals $clock]} {
      check_fail "$sdc_file measures $clock, but no budget of the timer counts from it"
    }
    dict set outside $variable $clock
    if {!$clock_tree_noted} {
      lappend body "# The budgets below hold with the routed tree's own latency"
      lappend body "set_propagated_clock \[all_clocks\]"
      lappend body ""
      set clock_tree_noted 1
    }
    set arrival [dict get $arrivals $clock]
    lappend body [format "# %s reaches its registers at a mean of %.3f ps at %s. The budgets" \
      $clock [dict get $arrival mean] $corner]
    lappend body "# count from the register nearest that mean,"
    lappend body "#   [dict get $arrival pin]"
    lappend body [format "# which the clock reaches at %.3f ps early and %.3f ps late. Each input" \
      [dict get $arrival early] [dict get $arrival late]]
    lappend body "# delay is the budget plus the late arrival (-max) or the early one (-min),"
    lappend body "# and each output delay is the budget less the same arrival."
    continue
  }
  if {[regexp {^(set_(?:input|output)_delay)(\s+)\{\*\}\$(\w+)(\s+)(-max|-min)(\s+)(\S+)(\s.*)$} $line \
        -> command gap1 variable gap2 side gap3 budget rest]} {
    if {![dict exists $outside $variable]} {
      check_fail "$sdc_file uses \$$variable before it is measured: $line"
    }
    if {![string is double -strict $budget]} {
      check_fail "budget '$budget' is no number: $line"
    }
    set clock [dict get $outside $variable]
    set value [delay_value $command $side $budget [dict get $arrivals $clock]]
    lappend body [format "%-16s -clock %-8s %s %9s%s" $command $clock $side $value $rest]
    incr replaced
    continue
  }
  if {[regexp {at_mean_arrival|mean_clock_arrival|\{\*\}\$|\$::env|/opt/|/work/|/var/|/home/} $line]} {
    check_fail "line of $sdc_file not understood: $line"
  }
  lappend body $line
}
if {$replaced == 0} {
  check_fail "no budget of $sdc_file counts from the mean clock arrival"
}

# The source's banner gives way to the copy's own, and the lines left blank
# by the removal of sign-off's procedures close up
set banner_end [lsearch -regexp $body {^$}]
set body [lrange $body $banner_end end]
set previous banner
set body [lmap line $body {
  if {$line eq "" && $previous eq ""} {
    continue
  }
  set previous $line
}]
set name [file tail $output]
set rule "# [string repeat - 76]"
set channel [open $output w]
puts $channel "# Generated by make views (scripts/handoff_sdc.tcl) from the final database; do not edit"
puts $channel $rule
puts $channel "# $name  Hand-off $mode mode constraints at $corner, in ps and fF"
puts $channel $rule
puts $channel [join $body \n]
close $channel
puts "handoff: $output written with $replaced budgets"
