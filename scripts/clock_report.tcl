# ----------------------------------------------------------------------------
# clock_report.tcl  Clock insertion delay and skew per clock
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] check_common.tcl]

set def_file    [input_file DEF]
set sdc_file    [input_file SDC]
set spef_file   [optional_file SPEF]
set report_file [output_file REPORT]
set corner      [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
if {$corner ni {SS TT FF}} {
  check_fail "corner $corner is none of SS, TT and FF"
}

# ============================================================================
# Design and timing
# ============================================================================

# The kit's Liberty has timing groups on output pins, and no LEF master
# needs a warning here
suppress_message STA 1212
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

# The constraints take their port budgets from the built tree when this is set
set clock_tree_built 1
if {[catch {read_sdc $sdc_file} message]} {
  check_fail "reading $sdc_file: $message"
}

# Parasitics from a given SPEF, else extracted from the routing, else
# estimated from the placement of a layout that has no wires yet
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

if {$spef_file ne ""} {
  set parasitics $spef_file
} elseif {$routed} {
  set spef_file  [file rootname $report_file].spef
  set parasitics "extracted into $spef_file"
  define_process_corner -ext_model_index 0 X
  if {[catch {extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules} message]} {
    check_fail "extraction of $def_file: $message"
  }
  write_spef $spef_file
} else {
  set parasitics "estimated from placement"
}

if {$spef_file ne ""} {
  if {[catch {read_spef $spef_file} message]} {
    check_fail "reading $spef_file: $message"
  }
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

if {[llength [all_clocks]] == 0} {
  check_fail "$sdc_file defines no clock"
}

# ============================================================================
# Clock pins by clock
# ============================================================================

# Each clock pin of a register or macro, with the late arrival of the rising
# clock edge in ps
set clock_of   [dict create]
set arrival_of [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set pin_name [get_full_name $pin]
    set arrival  [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      check_fail "no clock arrival at $pin_name"
    }
    dict set clock_of   $pin_name $name
    dict set arrival_of $pin_name $arrival
  }
}
if {[dict size $clock_of] == 0} {
  check_fail "no register is clocked"
}

# SRAM clock pins get a row of their own
set macro_pins [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {![get_property $pin is_clock]} {
      continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      check_fail "macro clock pin [get_full_name $pin] is reached by [llength $clocks] clocks"
    }
    dict set clock_of   [get_full_name $pin] [get_name [lindex $clocks 0]]
    dict set arrival_of [get_full_name $pin] [get_property $pin arrival_max_rise]
    dict set macro_pins [get_full_name $pin] 1
  }
}

proc register_clock_pin {inst_name} {
  global clock_of
  foreach pin [get_pins -of_objects [get_cells $inst_name]] {
    if {[dict exists $clock_of [get_full_name $pin]]} {
      return [get_full_name $pin]
    }
  }
  return ""
}

# ============================================================================
# Registers on port paths
# ============================================================================

# Registers whose data input is reached from an input port, and registers
# whose output reaches an output port. On the input side only checked data
# paths count, so the resets (bounded by set_max_delay) and ports held by
# case analysis drop out. The output side takes every register in the fan-in
# of a port, not only the one on its worst path.
set data_inputs {}
foreach port [all_inputs] {
  if {![sta::is_clock_src [sta::get_port_pin $port]]} {
    lappend data_inputs $port
  }
}

set port_pins [dict create]
foreach path_end [find_timing_paths -from $data_inputs -path_delay max \
                    -group_path_count 1000000 -endpoint_path_count 1] {
  if {![$path_end is_check] && ![$path_end is_latch_check]} {
    continue
  }
  set inst [get_full_name [get_cells -of_objects [[$path_end path] pin]]]
  set pin  [register_clock_pin $inst]
  if {$pin ne ""} {
    dict set port_pins $pin input
  }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  set pin_name [get_full_name $pin]
  if {[dict exists $clock_of $pin_name]} {
    dict set port_pins $pin_name output
  }
}
if {[dict size $port_pins] == 0} {
  check_fail "no register on a port path was found"
}

# ============================================================================
# Figures
# ============================================================================

proc statistics {pins} {
  global arrival_of
  set values {}
  foreach pin $pins {
    lappend values [dict get $arrival_of $pin]
  }
  set count [llength $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [dict create count $count min $low mean [expr {$sum / $count}] max $high skew [expr {$high - $low}]]
}

set lines {}
lappend lines "Clock insertion delay and skew of [[ord::get_db_block] getName], $corner corner"
lappend lines "layout       $def_file"
lappend lines "parasitics   $parasitics"
lappend lines "constraints  $sdc_file"
lappend lines ""
lappend lines "Late arrival of the rising clock edge at each clock pin, in ps. The last"
lappend lines "column is the largest distance from the mean of all registers of the clock."
lappend lines ""
lappend lines [format "%-10s %-12s %7s %9s %9s %9s %9s %10s" clock registers count min mean max skew "from mean"]

foreach clock [all_clocks] {
  set name [get_name $clock]
  set sets [dict create all {} "port paths" {} macros {}]
  dict for {pin pin_clock} $clock_of {
    if {$pin_clock ne $name} {
      continue
    }
    if {[dict exists $macro_pins $pin]} {
      dict lappend sets macros $pin
      continue
    }
    dict lappend sets all $pin
    if {[dict exists $port_pins $pin]} {
      dict lappend sets "port paths" $pin
    }
  }
  if {[llength [dict get $sets all]] == 0} {
    check_fail "clock $name reaches no register"
  }
  set reference [dict get [statistics [dict get $sets all]] mean]
  dict for {label pins} $sets {
    if {[llength $pins] == 0} {
      continue
    }
    set figures [statistics $pins]
    set distance [expr {max([dict get $figures max] - $reference, $reference - [dict get $figures min])}]
    lappend lines [format "%-10s %-12s %7d %9.1f %9.1f %9.1f %9.1f %10.1f" $name $label \
      [dict get $figures count] [dict get $figures min] [dict get $figures mean] \
      [dict get $figures max] [dict get $figures skew] $distance]
  }
}

set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
exit 0
