# ----------------------------------------------------------------------------
# clock_gating.tcl  Share of registers behind a clock gate
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] check_common.tcl]

set def_file    [input_file DEF]
set report_file [output_file REPORT]
set clock_ports {core_clk hclk}

set block [read_layout $def_file]

# ============================================================================
# Trace to the clock port
# ============================================================================

# Each clock net is traced once, back through buffers, inverters and clock
# gates, and its result is kept: the port and the gates passed on the way.
set net_trace [dict create]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc trace_net {net} {
  global net_trace clock_ports
  set path  {}
  set first {}
  set gates {}
  set port  ""
  while {$port eq ""} {
    set name [$net getName]
    if {[dict exists $net_trace $name]} {
      lassign [dict get $net_trace $name] port known_gates
      set gates [concat $gates $known_gates]
      break
    }
    if {[llength $path] > 64 || $name in $path} {
      check_fail "clock net $name lies on a loop or a chain of over 64 stages"
    }
    lappend path  $name
    lappend first [llength $gates]

    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set port [$bterm getName]
      }
    }
    if {$port ne ""} {
      if {$port ni $clock_ports} {
        check_fail "clock net $name comes from port $port, which is no clock port"
      }
      break
    }

    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      check_fail "clock net $name has no driver and reaches no port"
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    switch -glob $master {
      BUF* - INV* { set input A }
      ICG*        { set input CLK; lappend gates [$inst getName] }
      default     { check_fail "clock net $name is driven by [$inst getName] ($master), which is no buffer or clock gate" }
    }
    set next [[$inst findITerm $input] getNet]
    if {$next eq "NULL"} {
      check_fail "clock input $input of [$inst getName] is open"
    }
    set net $next
  }

  # Each net passed on the way keeps the gates from itself to the port
  foreach name $path index $first {
    dict set net_trace $name [list $port [lrange $gates $index end]]
  }
  return [list $port $gates]
}

# ============================================================================
# Clock pins
# ============================================================================

proc unit_of {inst_name} {
  set name [string map {\\ {}} $inst_name]
  return [expr {[string first . $name] < 0 ? "(top)" : [lindex [split $name .] 0]}]
}

# Register name with its index values and the synthesis suffix taken off,
# such as g_store[*].word_value of u_solver
proc stem_of {inst_name} {
  set name [string map {\\ {}} $inst_name]
  regsub {\$.*$} $name {} name
  regsub -all {\[[0-9]+\]} $name {[*]} name
  regsub {(\[\*\])+$} $name {} name
  set dot [string first . $name]
  return [expr {$dot < 0 ? $name : [string range $name $dot+1 end]}]
}

set registers {}
set srams     {}
set gate_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[string match ICG* $name]} {
    incr gate_count
    continue
  }
  set clock_iterm NULL
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] eq "CLOCK" || ([$master isBlock] && [$mterm getName] eq "clk")} {
      set clock_iterm $iterm
    }
  }
  if {$clock_iterm eq "NULL"} {
    continue
  }
  set net [$clock_iterm getNet]
  if {$net eq "NULL"} {
    check_fail "clock pin of [$inst getName] ($name) is open"
  }
  lassign [trace_net $net] port gates
  set kind [expr {[$master isBlock] ? "sram" : ([string match DLL* $name] || [string match DHL* $name] ? "latch" : "flop")}]
  set entry [list [$inst getName] $kind $port $gates]
  if {$kind eq "sram"} {
    lappend srams $entry
  } else {
    lappend registers $entry
  }
}
if {[llength $registers] == 0} {
  check_fail "$def_file holds no clocked register"
}

# ============================================================================
# Counts
# ============================================================================

proc add_count {table key gated} {
  upvar $table counts
  if {![dict exists $counts $key]} {
    dict set counts $key {0 0}
  }
  lassign [dict get $counts $key] total behind
  dict set counts $key [list [incr total] [expr {$behind + $gated}]]
}

set by_domain [dict create]
set by_unit   [dict create]
set by_kind   [dict create]
set ungated   [dict create]
foreach entry $registers {
  lassign $entry name kind port gates
  set gated [expr {[llength $gates] > 0}]
  add_count by_domain $port $gated
  add_count by_unit [list [unit_of $name] $port] $gated
  add_count by_kind $kind $gated
  if {!$gated} {
    dict incr ungated [list [unit_of $name] [stem_of $name] $port]
  }
}

# ============================================================================
# Report
# ============================================================================

proc share {pair} {
  lassign $pair total behind
  return [format "%.1f%%" [expr {100.0 * $behind / $total}]]
}

set lines {}
lappend lines "Clock gating of [$block getName]"
lappend lines "layout  $def_file"
lappend lines ""
lappend lines "Every clock pin was traced to its port through buffers, inverters and"
lappend lines "$gate_count clock gates. A register is gated when at least one gate lies on the way."
lappend lines ""
lappend lines [format "%-10s %10s %10s %10s %8s" domain registers gated ungated share]
set all {0 0}
dict for {port pair} $by_domain {
  lassign $pair total behind
  lappend lines [format "%-10s %10d %10d %10d %8s" $port $total $behind [expr {$total - $behind}] [share $pair]]
  set all [list [expr {[lindex $all 0] + $total}] [expr {[lindex $all 1] + $behind}]]
}
lassign $all total behind
lappend lines [format "%-10s %10d %10d %10d %8s" total $total $behind [expr {$total - $behind}] [share $all]]
lappend lines ""
lappend lines [format "%-10s %10s %10s %8s" kind registers gated share]
dict for {kind pair} $by_kind {
  lappend lines [format "%-10s %10d %10d %8s" $kind {*}$pair [share $pair]]
}
lappend lines ""
lappend lines [format "%-16s %-10s %10s %10s %10s %8s" unit domain registers gated ungated share]
foreach key [lsort [dict keys $by_unit]] {
  set pair [dict get $by_unit $key]
  lassign $pair total behind
  lappend lines [format "%-16s %-10s %10d %10d %10d %8s" {*}$key $total $behind [expr {$total - $behind}] [share $pair]]
}
lappend lines ""
lappend lines "SRAM clock pins"
foreach entry [lsort -index 0 $srams] {
  lassign $entry name kind port gates
  lappend lines [format "  %-58s %-9s %s" [string map {\\ {}} $name] $port \
    [expr {[llength $gates] == 0 ? "ungated" : [string map {\\ {}} [join $gates {, }]]}]]
}
lappend lines ""
lappend lines "Ungated registers by unit and name"
lappend lines [format "  %-16s %-44s %-10s %6s" unit register domain count]
foreach key [lsort [dict keys $ungated]] {
  lassign $key unit stem port
  lappend lines [format "  %-16s %-44s %-10s %6d" $unit $stem $port [dict get $ungated $key]]
}
lappend lines ""
lappend lines "clock-gating: PASS, every clock pin reaches [join $clock_ports { or }]"

set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
exit 0
