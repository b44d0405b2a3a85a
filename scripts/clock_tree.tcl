# ----------------------------------------------------------------------------
# clock_tree.tcl  Clock tree levels, cells, wire and delay
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] check_common.tcl]

set def_file    [input_file DEF]
set sdc_file    [input_file SDC]
set spef_file   [input_file SPEF]
set report_file [output_file REPORT]
set table_file  [output_file TABLE]
set corner      [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
if {$corner ni {SS TT FF}} {
  check_fail "corner $corner is none of SS, TT and FF"
}

# ============================================================================
# Design and timing
# ============================================================================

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
set clock_tree_built 1
if {[catch {read_sdc $sdc_file} message]} {
  check_fail "reading $sdc_file: $message"
}
if {[catch {read_spef $spef_file} message]} {
  check_fail "reading $spef_file: $message"
}
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Helpers
# ============================================================================

# Rise arrival at a pin, midway between early and late, in ps
proc rise_arrival {pin_name} {
  with_output_to_variable text [list report_arrival -digits 3 $pin_name]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# Half perimeter of the box around a net's pins in um, which shows how far
# a tree cell reaches
proc net_span_um {net} {
  global dbu
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  if {[llength $xs] == 0} {
    return 0.0
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu}]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_tree_cell {master_name} {
  return [regexp {^(BUF|INV|ICG|HB)} $master_name]
}

# ============================================================================
# Tree walk
# ============================================================================

# Each cell of the tree is listed with its level, counted from the clock
# port: the cell itself, its input arrival, its output arrival, its fanout
# and the wire of the net that it drives.
set rows {}
set sinks [dict create]
foreach clock_name {core_clk hclk} {
  set port [$block findBTerm $clock_name]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    check_fail "clock port $clock_name not found"
  }
  set port_arrival 0.0
  set frontier [list [list [$port getNet] 0 0 ""]]
  set port_wire [net_span_um [$port getNet]]
  lappend rows [list $clock_name 0 port $clock_name 0.0 0.0 \
    [llength [[$port getNet] getITerms]] $port_wire 0]
  while {[llength $frontier] > 0} {
    set next {}
    foreach item $frontier {
      lassign $item net level gates parent
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![is_tree_cell $master] || [[$iterm getMTerm] getName] ni {A CLK}} {
          dict lappend sinks $clock_name [list $level $gates [$inst getName] $master]
          continue
        }
        set out [output_iterm $inst]
        if {$out eq "NULL" || [$out getNet] eq "NULL"} {
          check_fail "tree cell [$inst getName] drives nothing"
        }
        set out_net  [$out getNet]
        set in_time  [rise_arrival [$iterm getName]]
        set out_time [rise_arrival [$out getName]]
        if {$in_time eq "" || $out_time eq ""} {
          check_fail "no rise arrival at tree cell [$inst getName]"
        }
        set is_gate  [string match ICG* $master]
        lappend rows [list $clock_name [expr {$level + 1}] $master [$inst getName] \
          $in_time $out_time [llength [$out_net getITerms]] [net_span_um $out_net] $is_gate]
        lappend next [list $out_net [expr {$level + 1}] [expr {$gates + $is_gate}] [$inst getName]]
      }
    }
    set frontier $next
  }
}

# ============================================================================
# Report
# ============================================================================

# Per level: cells, masters by count, and means of fanout, cell delay, input
# arrival and span, with the summed span
proc level_figures {clock_name level} {
  global rows
  set selected [lsearch -all -inline -exact -index 1 [lsearch -all -inline -exact -index 0 $rows $clock_name] $level]
  set masters [dict create]
  set delay   0.0
  set arrival 0.0
  set fanout  0
  set wire    0.0
  foreach row $selected {
    lassign $row - - master name in_time out_time loads length
    dict incr masters $master
    set delay   [expr {$delay + $out_time - $in_time}]
    set arrival [expr {$arrival + $in_time}]
    set fanout  [expr {$fanout + $loads}]
    set wire    [expr {$wire + $length}]
  }
  set count [llength $selected]
  return [list $count [lsort -stride 2 -index 1 -integer -decreasing $masters] \
    [expr {double($fanout) / $count}] [expr {$delay / $count}] [expr {$arrival / $count}] \
    [expr {$wire / $count}] $wire]
}

proc tree_levels {clock_name} {
  global rows
  set levels {}
  foreach row $rows {
    if {[lindex $row 0] eq $clock_name && [lindex $row 2] ne "port"} {
      lappend levels [lindex $row 1]
    }
  }
  return [lsort -integer -unique $levels]
}

set report [open $report_file w]
puts $report "Clock tree of $def_file at $corner, rise arrivals midway between early and late (ps)"
foreach clock_name {core_clk hclk} {
  puts $report ""
  puts $report "$clock_name"
  puts $report [format "%-6s %6s %8s %9s %8s %9s %9s  %s" level cells fanout delay in span_um span_tot masters]
  foreach level [tree_levels $clock_name] {
    lassign [level_figures $clock_name $level] count masters fanout delay arrival span span_total
    set names [lmap {master number} $masters {
      string cat [regsub {_ASAP7_75t_} $master {_}] " x" $number
    }]
    puts $report [format "%-6d %6d %8.1f %9.1f %8.1f %9.1f %9.0f  %s" $level $count \
      $fanout $delay $arrival $span $span_total [join $names ", "]]
  }

  # Sinks by depth and by the number of gates above them
  set depth_counts [dict create]
  foreach sink [dict get $sinks $clock_name] {
    lassign $sink level gates
    dict incr depth_counts "level $level, $gates gate(s)"
  }
  puts $report "sinks:"
  foreach key [lsort [dict keys $depth_counts]] {
    puts $report [format "  %-22s %6d" $key [dict get $depth_counts $key]]
  }
  set latencies {}
  foreach sink [dict get $sinks $clock_name] {
    set name [lindex $sink 2]
    set pin [expr {[string match fakeram* [lindex $sink 3]] ? "$name/clk" : "$name/CLK"}]
    set time [rise_arrival $pin]
    if {$time eq ""} {
      continue
    }
    lappend latencies $time
  }
  if {[llength $latencies] > 0} {
    set latencies [lsort -real $latencies]
    puts $report [format "sink arrival: min %.1f, mean %.1f, max %.1f ps over %d pins" \
      [lindex $latencies 0] [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}] \
      [lindex $latencies end] [llength $latencies]]
  }
}
close $report

# Level table of each tree for the run records, with the three most common
# masters of a level named without their Vt
set header {Level Cells {Main masters} Fanout Delay Arrival {Span um}}
set table [open $table_file w]
foreach clock_name {core_clk hclk} {
  set lines [list $header]
  foreach level [tree_levels $clock_name] {
    lassign [level_figures $clock_name $level] count masters fanout delay arrival span
    set kinds [dict create]
    foreach {master number} $masters {
      dict incr kinds [regsub {_ASAP7_75t_.*$} $master {}] $number
    }
    set main [join [lrange [dict keys [lsort -stride 2 -index 1 -integer -decreasing $kinds]] 0 2] ", "]
    if {$level == 1} {
      append main " (root)"
    }
    lappend lines [list $level $count $main [format %.1f $fanout] [format %.1f $delay] \
      [format %.1f $arrival] [format %.0f $span]]
  }
  set widths [lrepeat [llength $header] 0]
  foreach line $lines {
    set index 0
    foreach cell $line {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set text [lmap line $lines {
    string trimright [join [lmap cell $line width $widths {format "%-*s" $width $cell}] "  "]
  }]
  puts $table ".. $clock_name at $corner, delays and arrivals in ps"
  puts $table ""
  puts $table [join [list $rule [lindex $text 0] $rule {*}[lrange $text 1 end] $rule] \n]
  puts $table ""
}
close $table
puts "clock-tree: $report_file, $table_file"
