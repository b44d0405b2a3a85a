# ----------------------------------------------------------------------------
# vt_report.tcl  Vt mix by cell count and TT leakage
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] check_common.tcl]

set def_file    [input_file DEF]
set report_file [output_file REPORT]

# Limits of the specification, as shares of all counted cells
set slvt_max_share 0.25
set rvt_min_share  0.35

# ============================================================================
# Liberty leakage
# ============================================================================

set unit_scale [dict create W 1e6 mW 1e3 uW 1.0 nW 1e-3 pW 1e-6 fW 1e-9]

# Leakage of each cell in uW. A cell_leakage_power attribute is taken as it
# stands. The ASAP7 cells have none, so the mean of the state-dependent
# leakage_power groups of the supply pin is used, which is what an equal
# probability of every state gives. A group without a state is the default
# for states not listed, and counts only where no state is listed.
proc liberty_leakage {file} {
  global unit_scale
  if {![file readable $file]} {
    check_fail "Liberty $file not found"
  }
  if {[string match *.gz $file]} {
    set channel [open "|gzip -dc $file" r]
  } else {
    set channel [open $file r]
  }
  set text [read $channel]
  if {[catch {close $channel} message]} {
    check_fail "reading $file: $message"
  }

  if {![regexp {leakage_power_unit\s*:\s*"?\s*([0-9.]+)\s*([munpf]?W)\s*"?} $text -> factor unit]} {
    check_fail "$file has no leakage_power_unit"
  }
  set scale [expr {$factor * [dict get $unit_scale $unit]}]

  set cells {}
  foreach {whole name} [regexp -all -inline -indices {\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $text] {
    lappend cells [list [lindex $whole 0] [string range $text {*}$name]]
  }
  if {[llength $cells] == 0} {
    check_fail "$file holds no cells"
  }

  # Each attribute or group belongs to the last cell that starts before it
  set items {}
  foreach {whole value} [regexp -all -inline -indices {[^_a-z]cell_leakage_power\s*:\s*"?([-0-9.eE+]+)} $text] {
    lappend items [list [lindex $whole 0] fixed [string range $text {*}$value] 1]
  }
  foreach {whole body} [regexp -all -inline -indices {[^_a-z]leakage_power\s*\(\s*\)\s*\{([^\}]*)\}} $text] {
    set body [string range $text {*}$body]
    if {![regexp {value\s*:\s*"?([-0-9.eE+]+)} $body -> value]} {
      check_fail "$file: leakage_power group without a value near offset [lindex $whole 0]"
    }
    set supply 1
    if {[regexp {related_pg_pin\s*:\s*"?(\w+)} $body -> pin] && ![string match VDD* $pin]} {
      set supply 0
    }
    set kind [expr {[regexp {when\s*:} $body] ? "state" : "always"}]
    lappend items [list [lindex $whole 0] $kind $value $supply]
  }
  set items [lsort -integer -index 0 $items]

  set result [dict create]
  set cell_index -1
  set sums [dict create]
  foreach item $items {
    lassign $item offset kind value supply
    while {$cell_index + 1 < [llength $cells] && [lindex $cells $cell_index+1 0] < $offset} {
      incr cell_index
    }
    if {$cell_index < 0 || !$supply} {
      continue
    }
    set cell [lindex $cells $cell_index 1]
    dict update sums $cell entry {
      if {![info exists entry]} {
        set entry {fixed {} always 0.0 state_sum 0.0 state_count 0}
      }
      switch $kind {
        fixed  { dict set entry fixed $value }
        always { dict set entry always [expr {[dict get $entry always] + $value}] }
        state  {
          dict set entry state_sum [expr {[dict get $entry state_sum] + $value}]
          dict incr entry state_count
        }
      }
    }
  }
  dict for {cell entry} $sums {
    if {[dict get $entry fixed] ne ""} {
      set leakage [dict get $entry fixed]
    } elseif {[dict get $entry state_count] > 0} {
      set leakage [expr {[dict get $entry state_sum] / [dict get $entry state_count]}]
    } else {
      set leakage [dict get $entry always]
    }
    dict set result $cell [expr {$leakage * $scale}]
  }
  return $result
}

set leakage [dict create]
foreach file [kit_liberty TT] {
  set leakage [dict merge $leakage [liberty_leakage $file]]
}

# ============================================================================
# Layout
# ============================================================================

set block [read_layout $def_file]

set count   [dict create SL 0 L 0 R 0]
set power   [dict create SL 0.0 L 0.0 R 0.0]
set macros  [dict create]
set physical [dict create]
set macro_leakage 0.0
set unknown {}
set no_leakage {}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set class  [cell_class $master]
  switch $class {
    macro {
      dict incr macros $name
      if {[dict exists $leakage $name]} {
        set macro_leakage [expr {$macro_leakage + [dict get $leakage $name]}]
      } else {
        lappend no_leakage $name
      }
    }
    physical {
      regsub {x?[0-9p]*b?_ASAP7_75t_(R|L|SL)$} $name {} kind
      dict incr physical $kind
    }
    unknown {
      lappend unknown "[$inst getName] ($name)"
    }
    default {
      dict incr count $class
      if {[dict exists $leakage $name]} {
        dict set power $class [expr {[dict get $power $class] + [dict get $leakage $name]}]
      } else {
        lappend no_leakage $name
      }
    }
  }
}

if {[llength $unknown] > 0} {
  check_fail "[llength $unknown] cells of no known Vt class, for example [lrange $unknown 0 4]"
}
if {[llength $no_leakage] > 0} {
  check_fail "no TT leakage for [lsort -unique $no_leakage]"
}

set total_cells 0
set total_power 0.0
foreach vt {SL L R} {
  incr total_cells [dict get $count $vt]
  set total_power [expr {$total_power + [dict get $power $vt]}]
}
if {$total_cells == 0} {
  check_fail "$def_file holds no standard cells"
}

# ============================================================================
# Report
# ============================================================================

set limit_text [dict create SL [format "<= %.0f%%" [expr {100 * $slvt_max_share}]] L "" \
                            R  [format ">= %.0f%%" [expr {100 * $rvt_min_share}]]]
set slvt_share [expr {double([dict get $count SL]) / $total_cells}]
set rvt_share  [expr {double([dict get $count R]) / $total_cells}]
set misses {}
if {$slvt_share > $slvt_max_share} {
  lappend misses [format "SLVT %.1f%% is above %.0f%%" [expr {100 * $slvt_share}] [expr {100 * $slvt_max_share}]]
}
if {$rvt_share < $rvt_min_share} {
  lappend misses [format "RVT %.1f%% is below %.0f%%" [expr {100 * $rvt_share}] [expr {100 * $rvt_min_share}]]
}

set lines {}
lappend lines "Vt mix and TT leakage of [$block getName]"
lappend lines "layout  $def_file"
lappend lines ""
lappend lines [format "%-8s %8s %8s %-9s %12s %8s" class cells share limit "leakage uW" share]
foreach vt {SL L R} {
  lappend lines [format "%-8s %8d %7.1f%% %-9s %12.3f %7.1f%%" \
    [dict get $vt_names $vt] [dict get $count $vt] \
    [expr {100.0 * [dict get $count $vt] / $total_cells}] [dict get $limit_text $vt] \
    [dict get $power $vt] [expr {$total_power > 0 ? 100.0 * [dict get $power $vt] / $total_power : 0.0}]]
}
lappend lines [format "%-8s %8d %8s %-9s %12.3f" total $total_cells "" "" $total_power]
lappend lines ""
lappend lines "Not counted"
dict for {name number} $macros {
  lappend lines [format "  %-22s %6d  (TT leakage %.3f uW in all)" $name $number $macro_leakage]
}
dict for {kind number} $physical {
  lappend lines [format "  %-22s %6d" $kind $number]
}
lappend lines ""
if {[llength $misses] == 0} {
  lappend lines "vt-report: PASS"
} else {
  lappend lines "vt-report: FAIL, [join $misses {, }]"
}

set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

exit [expr {[llength $misses] == 0 ? 0 : 1}]
