# ----------------------------------------------------------------------------
# scan_stitch.tcl  Eight scan chains stitched by location
# ----------------------------------------------------------------------------

source flow/config.tcl
source flow/common.tcl

open_stage $build_dir/4_place.odb

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ============================================================================
# Netlist tracing
# ============================================================================

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [master_base [[$inst getMaster] getName]]]
}

proc is_storage {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|DLL|DHL|ICG)} [master_base [$master getName]]]}]
}

# The clock pin's net is followed back through buffers, inverters and clock
# gates to the clock port, whose name is the domain.
proc clock_domain {inst} {
  set clock_iterm [$inst findITerm CLK]
  if {$clock_iterm eq "NULL"} {
    set clock_iterm [$inst findITerm clk]
  }
  set net [$clock_iterm getNet]
  for {set hops 0} {$hops < 64 && $net ne "NULL"} {incr hops} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set driver_inst [$driver getInst]
    set base [master_base [[$driver_inst getMaster] getName]]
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

# A flop whose data cone starts in another clock domain receives a crossing,
# for example the first stage of a synchronizer. A cone too large to trace
# counts as a crossing, to stay on the safe side.
proc receives_crossing {inst domain} {
  set queue [list [[$inst findITerm D] getNet]]
  set seen  [dict create]
  while {[llength $queue] > 0} {
    set net   [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    if {[dict size $seen] > 20000} {
      return 1
    }
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
      continue
    }
    set driver_inst [$driver getInst]
    if {[is_storage $driver_inst]} {
      set source_domain [clock_domain $driver_inst]
      if {$source_domain ne "" && $source_domain ne $domain} {
        return 1
      }
      continue
    }
    foreach iterm [$driver_inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend queue [$iterm getNet]
      }
    }
  }
  return 0
}

# ============================================================================
# Placement helpers
# ============================================================================

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc place_new {inst x y} {
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# Columns of the core are walked west to east, up one column and down the
# next, so that neighbours in a chain are neighbours on the die. Tcl's sort
# is stable, so the second sort keeps the order within each column.
proc snake_order {insts} {
  global scan_column_width dbu core
  set keyed {}
  foreach inst $insts {
    lassign [inst_centre $inst] x y
    set column [expr {int(($x - [$core xMin]) / ($scan_column_width * $dbu))}]
    set height [expr {$column % 2 == 0 ? $y : -$y}]
    lappend keyed [list $column $height $inst]
  }
  set result {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend result [lindex $entry 2]
  }
  return $result
}

proc new_net {name} {
  global block
  return [odb::dbNet_create $block $name]
}

proc new_inst {master_name name} {
  global db block
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    flow_fail "cell $master_name not found"
  }
  return [odb::dbInst_create $block $master $name]
}

proc move_iterm {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# Returns the flop's QN net, making one if the output was unused
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [new_net [$inst getName]_scan]
    $iterm connect $net
  }
  return $net
}

# ============================================================================
# Scan flops by domain
# ============================================================================

set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [master_base [[$inst getMaster] getName]]]} {
    continue
  }
  set domain [clock_domain $inst]
  if {$domain eq ""} {
    flow_fail "scan flop [$inst getName] has no clock port behind its clock pin"
  }
  dict lappend domains $domain $inst
}
set domain_names [lsort [dict keys $domains]]
if {[lsearch $domain_names core_clk] != 0 || [llength $domain_names] > 2} {
  flow_fail "unexpected clock domains of scan flops: $domain_names"
}

# The core domain comes first, so the one chain that reaches the fabric domain
# crosses it once, at its end.
set ordered {}
set domain_of [dict create]
foreach domain $domain_names {
  foreach inst [snake_order [dict get $domains $domain]] {
    lappend ordered $inst
    dict set domain_of $inst $domain
  }
  puts "scan_stitch: [llength [dict get $domains $domain]] scan flops in $domain"
}

# ============================================================================
# Chains
# ============================================================================

set total [llength $ordered]
set chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set first [expr {$chain * $total / $scan_chain_count}]
  set last  [expr {($chain + 1) * $total / $scan_chain_count - 1}]
  set members [lrange $ordered $first $last]

  # No chain may end on a flop that receives a crossing
  set tail_index [expr {[llength $members] - 1}]
  while {$tail_index > 0} {
    set tail [lindex $members $tail_index]
    if {![receives_crossing $tail [dict get $domain_of $tail]]} {
      break
    }
    incr tail_index -1
  }
  if {$tail_index == 0} {
    flow_fail "chain $chain has no flop that may end it"
  }
  set tail    [lindex $members $tail_index]
  set members [concat [lreplace $members $tail_index $tail_index] [list $tail]]
  lappend chains $members
}

set lengths {}
foreach members $chains {
  lappend lengths [llength $members]
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
if {$longest > (1.0 + $scan_balance_limit) * $shortest} {
  flow_fail "chain lengths $shortest to $longest differ by more than [expr {100 * $scan_balance_limit}]%"
}

# ============================================================================
# Stitching
# ============================================================================

# QN of each flop drives SI of the next. SDFH inverts on both paths, which the
# shift patterns take into account.
set lockups 0
set chain_report {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set previous NULL
  foreach inst $members {
    if {$previous ne "NULL"} {
      set link_net [output_net $previous]
      if {[dict get $domain_of $previous] ne [dict get $domain_of $inst]} {

        # Lockup latch
        # DLLx1 is open while the core clock is low, so the fabric flop after
        # it samples data that the core clock launched half a cycle earlier.
        # Repair may not resize it, because the lockup cell is named in the
        # sign-off settings.
        set latch [new_inst $lockup_master scan_lockup_$chain]
        [$latch findITerm D]   connect $link_net
        [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
        set link_net [new_net scan_lockup_${chain}_q]
        [$latch findITerm Q] connect $link_net
        lassign [inst_centre $previous] x0 y0
        lassign [inst_centre $inst] x1 y1
        place_new $latch [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
        $latch setDoNotTouch 1
        incr lockups
      }
      move_iterm [$inst findITerm SI] $link_net
    }
    set previous $inst
  }

  # Scan input port
  set head  [lindex $members 0]
  set bterm [$block findBTerm scan_in\[$chain\]]
  if {$bterm eq "NULL"} {
    flow_fail "port scan_in\[$chain\] not found"
  }
  set port_net [$bterm getNet]
  if {$port_net eq "NULL"} {
    set port_net [new_net scan_in_$chain]
    $bterm connect $port_net
  }
  set loads {}
  foreach iterm [$port_net getITerms] {
    lappend loads $iterm
  }
  if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]] &&
      [[[[lindex $loads 0] getInst] findITerm Y] getNet] ne "NULL"} {
    set head_net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    if {[llength [$head_net getITerms]] > 1} {
      flow_fail "scan_in\[$chain\] already drives logic"
    }
  } elseif {[llength $loads] == 0} {
    set buffer [new_inst $scan_port_buffer scan_in_buffer_$chain]
    [$buffer findITerm A] connect $port_net
    set head_net [new_net scan_in_${chain}_buffered]
    [$buffer findITerm Y] connect $head_net
    set pin_box [$bterm getBBox]
    place_new $buffer [$pin_box xMin] [expr {max([$pin_box yMin], [$core yMin])}]
  } else {
    flow_fail "scan_in\[$chain\] already drives logic"
  }
  move_iterm [$head findITerm SI] $head_net

  # Scan output port
  # The port is tied low until now. The buffer next to the tie cell is moved
  # onto the chain's last flop.
  set tail  [lindex $members end]
  set bterm [$block findBTerm scan_out\[$chain\]]
  if {$bterm eq "NULL"} {
    flow_fail "port scan_out\[$chain\] not found"
  }
  set net [$bterm getNet]
  set input_iterm NULL
  while {1} {
    set driver [driver_iterm $net]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      break
    }
    set input_iterm [[$driver getInst] findITerm A]
    set net [$input_iterm getNet]
  }
  if {$driver ne "NULL" && ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
    flow_fail "scan_out\[$chain\] is driven by [[$driver getInst] getName], not by a constant"
  }
  if {$input_iterm eq "NULL"} {
    set buffer [new_inst $scan_port_buffer scan_out_buffer_$chain]
    if {$driver ne "NULL"} {
      $driver disconnect
    }
    [$buffer findITerm Y] connect [$bterm getNet]
    set input_iterm [$buffer findITerm A]
    set pin_box [$bterm getBBox]
    place_new $buffer [$pin_box xMin] [expr {max([$pin_box yMin], [$core yMin])}]
  }

  # A buffer beside the last flop keeps the long wire to the port off its
  # functional output.
  set tail_buffer [new_inst $scan_port_buffer scan_out_tail_$chain]
  [$tail_buffer findITerm A] connect [output_net $tail]
  set tail_net [new_net scan_out_tail_${chain}_net]
  [$tail_buffer findITerm Y] connect $tail_net
  lassign [inst_centre $tail] x y
  place_new $tail_buffer $x $y
  move_iterm $input_iterm $tail_net

  lappend chain_report [format "chain %d  %5d flops  head %-40s tail %s" \
    $chain [llength $members] [$head getName] [$tail getName]]
}
if {$lockups != [llength $domain_names] - 1} {
  flow_fail "$lockups lockup latches for [llength $domain_names] clock domains"
}

# Tie cells left without loads
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [llength [[$output getNet] getITerms]] <= 1} {
      odb::dbInst_destroy $inst
    }
  }
}

# ============================================================================
# Scan enable tree
# ============================================================================

# Splits the sinks across the longer side of their box into parts of at most
# the fanout limit, each part as full as the count allows.
proc split_sinks {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set groups [expr {([llength $sinks] + $limit - 1) / $limit}]
  set half   [expr {[llength $sinks] * ($groups / 2) / $groups}]
  return [concat \
    [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_sinks [lrange $sorted $half end] $limit]]
}

# The enable leaves its port buffer and fans out over a tree of its own,
# level by level, with each buffer at the centre of the pins it drives.
set bterm [$block findBTerm scan_en]
if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
  flow_fail "port scan_en not found or unconnected"
}
set source_net [$bterm getNet]
set source_loads [$source_net getITerms]
if {[llength $source_loads] == 1 && [is_buffer [[lindex $source_loads 0] getInst]]} {
  set source_net [[[[lindex $source_loads 0] getInst] findITerm Y] getNet]
}

set sinks {}
foreach members $chains {
  foreach inst $members {
    lassign [inst_centre $inst] x y
    lappend sinks [list [$inst findITerm SE] $x $y]
  }
}
set level 0
set tree_buffers 0
while {[llength $sinks] > $scan_enable_fanout} {
  set next_sinks {}
  set index 0
  foreach group [split_sinks $sinks $scan_enable_fanout] {
    set buffer [new_inst $scan_buffer_master scan_enable_${level}_$index]
    set net    [new_net scan_enable_${level}_${index}_net]
    [$buffer findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      move_iterm [lindex $sink 0] $net
      set sum_x [expr {$sum_x + [lindex $sink 1]}]
      set sum_y [expr {$sum_y + [lindex $sink 2]}]
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    place_new $buffer $x $y
    lappend next_sinks [list [$buffer findITerm A] [expr {int($x)}] [expr {int($y)}]]
    incr index
    incr tree_buffers
  }
  set sinks $next_sinks
  incr level
}
foreach sink $sinks {
  move_iterm [lindex $sink 0] $source_net
}
puts "scan_stitch: scan enable tree of $tree_buffers buffers in $level levels"

# ============================================================================
# Checks, reports and checkpoint
# ============================================================================

global_connect
estimate_parasitics -placement
check_stage shapes

file mkdir $build_dir/reports
set file [open $build_dir/reports/5_scan_chains.rpt w]
foreach line $chain_report {
  puts $file $line
  puts "scan_stitch: $line"
}
puts $file "lockup latches $lockups"
close $file

report_stage 5_scan_stitch
write_db      $build_dir/5_scan_stitch.odb
write_def     $build_dir/5_scan_stitch.def
write_verilog $build_dir/5_scan_stitch.v
