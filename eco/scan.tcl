# ----------------------------------------------------------------------------
# scan.tcl  New flops stitched into the released scan chains
# ----------------------------------------------------------------------------

source flow/config.tcl
source flow/common.tcl
source eco/config.tcl

set_thread_count $thread_count
read_libraries
read_db $build_dir/2_place.odb

set block [ord::get_db_block]
file mkdir $build_dir/reports

# ============================================================================
# Tracing
# ============================================================================

proc base_of {inst} {
  return [master_base [[$inst getMaster] getName]]
}

# Clock port behind a clock pin, through buffers, inverters and gates
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set hops 0} {$hops < 64 && $net ne "NULL"} {incr hops} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set driver_inst [$driver getInst]
    set base [base_of $driver_inst]
    if {[string match ICG* $base]} {
      set net [[$driver_inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $base]} {
      set net [[$driver_inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Next element of a chain: the SI pin reached from a net through buffers,
# inverters that repair added, and the lockup latch. Functional loads are
# passed by.
proc next_in_chain {net} {
  set queue [list $net]
  set seen  [dict create]
  set found {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin  [[$iterm getMTerm] getName]
      set base [base_of $inst]
      if {[string match SDFH* $base] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|HB|INV)} $base] && $pin eq "A"} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[string match DLL* $base] && $pin eq "D"} {
        lappend found [list latch $inst]
      }
    }
  }
  return $found
}

proc chain_order {chain} {
  global block
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  set members {}
  set latches 0
  for {set step 0} {$step < 20000} {incr step} {
    set found [next_in_chain $net]
    if {[llength $found] != 1} {
      flow_fail "chain $chain branches or ends after [llength $members] flops: $found"
    }
    lassign [lindex $found 0] kind item
    switch -- $kind {
      port {
        if {$item ne "scan_out\[$chain\]"} {
          flow_fail "chain $chain ends on $item"
        }
        return [list $members $latches]
      }
      latch {
        incr latches
        set net [[$item findITerm Q] getNet]
      }
      flop {
        lappend members $item
        set net [[$item findITerm QN] getNet]
      }
    }
  }
  flow_fail "chain $chain does not end"
}

# ============================================================================
# Insertion
# ============================================================================

set chains {}
set position [dict create]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  lassign [chain_order $chain] members latches
  lappend chains $members
  set index 0
  foreach inst $members {
    dict set position [$inst getName] [list $chain $index]
    incr index
  }
}

set new_flops {}
set file [open $build_dir/eco_new_cells.txt]
foreach name [split [string trim [read $file]] \n] {
  set inst [$block findInst $name]
  if {[string match SDFH* [base_of $inst]]} {
    lappend new_flops $inst
  }
}
close $file

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each new flop goes in front of the nearest chain flop of its clock domain
# that is not a chain's head. Core flops stay ahead of the lockup latch and
# fabric flops behind it, because neighbours share a domain.
set touched [dict create]
set insertions {}
foreach flop $new_flops {
  set domain [clock_domain $flop]
  if {$domain ni {core_clk hclk}} {
    flow_fail "new flop [$flop getName] has no clock port behind it"
  }
  lassign [inst_centre $flop] fx fy
  set best NULL
  set best_distance 0
  foreach members $chains {
    foreach inst [lrange $members 1 end] {
      lassign [inst_centre $inst] x y
      set distance [expr {abs($x - $fx) + abs($y - $fy)}]
      if {$best ne "NULL" && $distance >= $best_distance} {
        continue
      }
      if {[clock_domain $inst] ne $domain} {
        continue
      }
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    flow_fail "no chain flop in $domain for [$flop getName]"
  }
  set si_iterm [$best findITerm SI]
  set link_net [$si_iterm getNet]
  set qn_net   [[$flop findITerm QN] getNet]
  if {$qn_net eq "NULL"} {
    set qn_net [odb::dbNet_create $block "[$flop getName]_QN"]
    [$flop findITerm QN] connect $qn_net
  }
  set flop_si [$flop findITerm SI]
  if {[$flop_si getNet] ne "NULL"} {
    $flop_si disconnect
  }
  $flop_si connect $link_net
  $si_iterm disconnect
  $si_iterm connect $qn_net
  dict set touched [$link_net getName] 1
  dict set touched [$qn_net getName] 1
  lassign [dict get $position [$best getName]] chain index
  lappend insertions [format "insert  %-52s chain %d before %s (%s, %.1f um)" \
    [$flop getName] $chain [$best getName] $domain [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# ============================================================================
# Chains after insertion
# ============================================================================

set lengths {}
set report {}
set lockups 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  lassign [chain_order $chain] members latches
  incr lockups $latches
  lappend lengths [llength $members]
  lappend report [format "chain %d  %5d flops  head %-40s tail %s" \
    $chain [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]]
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
if {$longest > (1.0 + $scan_balance_limit) * $shortest} {
  flow_fail "chain lengths $shortest to $longest differ by more than [expr {100 * $scan_balance_limit}]%"
}
if {$lockups != 1} {
  flow_fail "$lockups lockup latches in the chains, not 1"
}
set total 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [base_of $inst]]} {
    incr total
  }
}
if {$total != [tcl::mathop::+ {*}$lengths]} {
  flow_fail "$total scan flops, but [tcl::mathop::+ {*}$lengths] in the chains"
}

set file [open $eco_stitch_report w]
puts $file [join $report \n]
puts $file "lockup latches $lockups"
close $file
set file [open $build_dir/reports/eco_scan_insertions.rpt w]
puts $file [join $insertions \n]
close $file
puts [join $insertions \n]
puts "eco: [llength $new_flops] flops stitched, chains of $shortest to $longest flops, $lockups lockup latch"

set file [open $build_dir/eco_touched_scan.txt w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file

write_db $build_dir/3_scan.odb
