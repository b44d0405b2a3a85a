# ----------------------------------------------------------------------------
# scan_restitch.tcl  Scan chains stitched again along the clock tree
# ----------------------------------------------------------------------------

source flow/config.tcl
source flow/common.tcl

if {!$scan_restitch} {
  flow_fail "scan_restitch.tcl runs only behind a stitch that follows the tree (scan_restitch 1)"
}
open_stage $build_dir/7_tree.odb $timing_corners

define_clocked_scenes
set_wire_values
estimate_parasitics -placement
read_clocked_constraints

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Netlist tracing
# ============================================================================

proc is_storage {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|DLL|DHL|ICG)} [master_base [$master getName]]]}]
}

proc is_scan_flop {inst} {
  return [expr {[string match SDFH* [master_base [[$inst getMaster] getName]]] &&
                ![string match spare_* [$inst getName]]}]
}

# The net that drives a clock net through one buffer, inverter or clock
# gate, or NULL at the clock port
proc clock_parent {net} {
  if {[llength [$net getBTerms]] > 0} {
    return NULL
  }
  set driver [driver_iterm $net]
  if {$driver eq "NULL"} {
    flow_fail "clock net [$net getName] has no driver"
  }
  set driver_inst [$driver getInst]
  set base [master_base [[$driver_inst getMaster] getName]]
  if {[string match ICG* $base]} {
    return [[$driver_inst findITerm CLK] getNet]
  }
  if {[regexp {^(BUF|INV|HB)} $base]} {
    return [[$driver_inst findITerm A] getNet]
  }
  flow_fail "clock net [$net getName] is driven by [$driver_inst getName] ($base)"
}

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

# A cone too large to trace counts as a crossing, to stay on the safe side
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

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc place_new {inst x y} {
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

proc move_iterm {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# Returns the flop's QN net, making one if the output was unused
proc output_net {inst} {
  global block
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$inst getName]_scan]
    $iterm connect $net
  }
  return $net
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [master_base [[$inst getMaster] getName]]]
}

proc is_inverter {inst} {
  return [string match INV* [master_base [[$inst getMaster] getName]]]
}

# The net that the head buffer of scan_in[chain] drives. Repair may have put
# buffers of its own between the port and the head buffer.
proc head_net {chain} {
  global block
  set bterm [$block findBTerm scan_in\[$chain\]]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    flow_fail "port scan_in\[$chain\] not found or unconnected"
  }
  set net [$bterm getNet]
  set first NULL
  while {[llength [$net getITerms]] == 1} {
    set inst [[lindex [$net getITerms] 0] getInst]
    if {![is_buffer $inst] || [[$inst findITerm Y] getNet] eq "NULL"} {
      break
    }
    if {$first eq "NULL"} {
      set first $inst
    }
    if {[$inst getName] eq "scan_in_buffer_$chain"} {
      return [[$inst findITerm Y] getNet]
    }
    set net [[$inst findITerm Y] getNet]
  }
  if {$first eq "NULL"} {
    flow_fail "scan_in\[$chain\] does not drive one head buffer"
  }
  return [[$first findITerm Y] getNet]
}

# The input pin that takes a chain to its scan_out port: that of the tail
# buffer, or where repair took the tail buffer away, that of the last
# buffer before the port that drives nothing else
proc tail_pin {chain} {
  global block
  set bterm [$block findBTerm scan_out\[$chain\]]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    flow_fail "port scan_out\[$chain\] not found or unconnected"
  }
  set net [$bterm getNet]
  set pin NULL
  while {1} {
    set driver [driver_iterm $net]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      break
    }
    set pin [[$driver getInst] findITerm A]
    set net [$pin getNet]
    if {[[$driver getInst] getName] eq "scan_out_tail_$chain" || $net eq "NULL" ||
        [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] > 0} {
      break
    }
  }
  if {$pin eq "NULL"} {
    flow_fail "scan_out\[$chain\] is not driven through a buffer"
  }
  return $pin
}

# The chain input that a net reaches through buffers and inverters: SI of a
# scan flop, D of a lockup latch or a chain's tail pin, as {pin inversions}.
# More than one is a fork.
proc chain_load {net} {
  global tail_chain
  set found {}
  set queue [list [list $net 0]]
  set visited 0
  while {[llength $queue] > 0} {
    lassign [lindex $queue end] net inversions
    set queue [lrange $queue 0 end-1]
    if {[incr visited] > 1000} {
      flow_fail "buffer tree behind [$net getName] too large to trace"
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin  [[$iterm getMTerm] getName]
      if {[dict exists $tail_chain $iterm] ||
          ($pin eq "SI" && [is_scan_flop $inst]) ||
          ($pin eq "D" && [string match scan_lockup_* [$inst getName]])} {
        lappend found [list $iterm $inversions]
      } elseif {$pin eq "A" && ([is_buffer $inst] || [is_inverter $inst])} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue [list $output [expr {$inversions ^ [is_inverter $inst]}]]
        }
      }
    }
  }
  if {[llength $found] > 1} {
    flow_fail "net [$net getName] reaches [llength $found] chain inputs"
  }
  return [lindex $found 0]
}

# Scan flops of a chain as wired, from its scan_in port to its tail pin
proc trace_chain {chain} {
  global tail_chain
  set chain_members {}
  set net [head_net $chain]
  while {1} {
    lassign [chain_load $net] iterm inversions
    if {$iterm eq ""} {
      flow_fail "chain $chain is open behind [llength $chain_members] flops"
    }
    set inst [$iterm getInst]
    if {$inversions} {
      flow_fail "chain $chain reaches [$inst getName] through an odd number of inverters"
    }
    if {[dict exists $tail_chain $iterm]} {
      if {[dict get $tail_chain $iterm] != $chain} {
        flow_fail "chain $chain ends on the port of chain [dict get $tail_chain $iterm]"
      }
      return $chain_members
    }
    if {[string match scan_lockup_* [$inst getName]]} {
      set net [[$inst findITerm Q] getNet]
      continue
    }
    lappend chain_members $inst
    if {[llength $chain_members] > 100000} {
      flow_fail "chain $chain runs in a loop"
    }
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      flow_fail "chain $chain is open behind [$inst getName]"
    }
  }
}

# ============================================================================
# Scan flops and their clock leaves
# ============================================================================

# A leaf is the net on a flop's clock pin. The clock tree is read back from
# the leaves through buffers and clock gates to the clock ports.
set scan_flops {}
set domain_of  [dict create]
set leaf_of    [dict create]
set members    [dict create]
set parent     [dict create]
set children   [dict create]
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  set domain [clock_domain $inst]
  if {$domain eq ""} {
    flow_fail "scan flop [$inst getName] has no clock port behind its clock pin"
  }
  set leaf [[$inst findITerm CLK] getNet]
  lappend scan_flops $inst
  dict set domain_of $inst $domain
  dict set leaf_of $inst $leaf
  dict lappend members $leaf $inst
  set net $leaf
  while {$net ne "NULL" && ![dict exists $parent $net]} {
    set up [clock_parent $net]
    dict set parent $net $up
    if {$up ne "NULL"} {
      dict lappend children $up $net
    }
    set net $up
  }
}

set domains [dict create]
foreach inst $scan_flops {
  dict lappend domains [dict get $domain_of $inst] $inst
}
set domain_names [lsort [dict keys $domains]]
if {[lsearch $domain_names core_clk] != 0 || [llength $domain_names] > 2} {
  flow_fail "unexpected clock domains of scan flops: $domain_names"
}
set roots {}
foreach domain $domain_names {
  set root [[$block findBTerm $domain] getNet]
  if {![dict exists $parent $root]} {
    flow_fail "clock port $domain reaches none of its scan flops"
  }
  lappend roots $root
}
puts "scan_restitch: [llength $scan_flops] scan flops on [dict size $members] clock leaves"

# ============================================================================
# Clock arrivals
# ============================================================================

proc sta_pin {inst pin_name} {
  return [get_pins -of_objects [sta::find_instance [$inst getName]] -filter "name == $pin_name"]
}

# Early and late arrival of the rising clock edge at a pin
proc clock_arrival {pin} {
  global restitch_corner
  with_output_to_variable text {report_arrival -scene $restitch_corner -digits 3 $pin}
  set number {-?[0-9]+(?:\.[0-9]*)?}
  if {![regexp "\\(\\S+ \\^\\)\[^\\n\]*?($number):($number)" $text -> early late]} {
    flow_fail "no clock arrival at [get_full_name $pin]"
  }
  return [list $early $late]
}

# Arrivals at every scan flop's clock pin and at the output of every clock
# tree cell above them; a clock port counts as zero
proc measure_arrivals {} {
  global scan_flops parent flop_arrival node_arrival
  set flop_arrival [dict create]
  set node_arrival [dict create]
  foreach inst $scan_flops {
    dict set flop_arrival $inst [clock_arrival [sta_pin $inst CLK]]
  }
  foreach net [dict keys $parent] {
    set driver [driver_iterm $net]
    if {[dict get $parent $net] eq "NULL" || $driver eq "NULL"} {
      dict set node_arrival $net {0.0 0.0}
    } else {
      dict set node_arrival $net [clock_arrival [sta_pin [$driver getInst] [[$driver getMTerm] getName]]]
    }
  }
}

# Clock nets from a leaf up to its port, and the same as a set
set ancestors   [dict create]
set ancestor_in [dict create]
foreach leaf [dict keys $members] {
  set path {}
  for {set net $leaf} {$net ne "NULL"} {set net [dict get $parent $net]} {
    lappend path $net
    dict set ancestor_in $leaf $net 1
  }
  dict set ancestors $leaf $path
}

# Hold sees the capture clock late and the launch clock early, less the
# pessimism of the path that the two share. Hops within a leaf share all but
# the last wire, so they come out near zero, while a hop between leaves that
# part near the root pays the derate on most of the tree.
proc hold_skew {launch capture} {
  global leaf_of ancestors ancestor_in flop_arrival node_arrival
  set capture_leaf [dict get $leaf_of $capture]
  foreach net [dict get $ancestors [dict get $leaf_of $launch]] {
    if {[dict exists $ancestor_in $capture_leaf $net]} {
      lassign [dict get $node_arrival $net] common_early common_late
      break
    }
  }
  set launch_early  [lindex [dict get $flop_arrival $launch] 0]
  set capture_late  [lindex [dict get $flop_arrival $capture] 1]
  return [expr {$capture_late - $launch_early - ($common_late - $common_early)}]
}

proc mean_arrival {inst} {
  global flop_arrival
  lassign [dict get $flop_arrival $inst] early late
  return [expr {($early + $late) / 2.0}]
}

measure_arrivals

# ============================================================================
# Stitch figures
# ============================================================================

# Per chain: flops, leaves, hops between leaves, hops whose capture clock
# arrives later than the launch clock (by mean arrival, and by hold skew)
# by more than 0, 5 and 10 ps, the Manhattan length of the hops between flop
# centres, and the scan inputs below the hold margin before hold repair
proc stitch_figures {chains} {
  global leaf_of domain_of dbu hold_margin
  set figures {}
  foreach chain_members $chains {
    set leaves [dict create]
    set row [dict create flops [llength $chain_members] leaf_hops 0 \
      later_0 0 later_5 0 later_10 0 skew_0 0 skew_5 0 skew_10 0 length 0.0 below_margin 0]
    set previous ""
    foreach inst $chain_members {
      dict set leaves [dict get $leaf_of $inst] 1
      set slack [get_property [sta_pin $inst SI] slack_min]
      if {$slack ne "" && $slack < $hold_margin} {
        dict incr row below_margin
      }
      if {$previous ne ""} {
        lassign [inst_centre $previous] x0 y0
        lassign [inst_centre $inst] x1 y1
        dict set row length [expr {[dict get $row length] + double(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
        if {[dict get $domain_of $previous] eq [dict get $domain_of $inst]} {
          if {[dict get $leaf_of $previous] ne [dict get $leaf_of $inst]} {
            dict incr row leaf_hops
          }
          set later [expr {[mean_arrival $inst] - [mean_arrival $previous]}]
          set skew  [hold_skew $previous $inst]
          foreach limit {0 5 10} {
            if {$later > $limit} {
              dict incr row later_$limit
            }
            if {$skew > $limit} {
              dict incr row skew_$limit
            }
          }
        }
      }
      set previous $inst
    }
    dict set row leaves [dict size $leaves]
    lappend figures $row
  }
  return $figures
}

proc figure_lines {label figures} {
  set lines {}
  set keys {flops leaves leaf_hops later_0 later_5 later_10 skew_0 skew_5 skew_10 length below_margin}
  set total [dict create]
  foreach key $keys {
    dict set total $key 0
  }
  set chain 0
  foreach row [concat $figures [list {}]] {
    if {$row eq {}} {
      set row $total
      set name all
    } else {
      set name $chain
      foreach key $keys {
        dict set total $key [expr {[dict get $total $key] + [dict get $row $key]}]
      }
      incr chain
    }
    lappend lines [format "%-4s %5s %6d %6d %6d  %5d %5d %5d  %5d %5d %5d  %9.1f %7d" $label $name \
      {*}[lmap key $keys {expr {$key eq "length" ? [dict get $row $key] : int([dict get $row $key])}}]]
  }
  return $lines
}

# ============================================================================
# Old stitch
# ============================================================================

set tail_chain [dict create]
set tail_pins  {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set pin [tail_pin $chain]
  dict set tail_chain $pin $chain
  lappend tail_pins $pin
}
set old_chains {}
set on_chain [dict create]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set chain_members [trace_chain $chain]
  foreach inst $chain_members {
    dict set on_chain $inst 1
  }
  lappend old_chains $chain_members
}
if {[dict size $on_chain] != [llength $scan_flops]} {
  flow_fail "the chains hold [dict size $on_chain] of [llength $scan_flops] scan flops"
}
set old_figures [stitch_figures $old_chains]

# ============================================================================
# Order along the tree
# ============================================================================

# Hops within a leaf need no hold buffer. Between leaves, hold fails mostly
# where the two leaves part high in the tree, because the derates then act on
# most of both clock paths. The chains therefore walk each domain's tree
# depth first, so that each leaf is followed by a sibling or a close cousin,
# and the few hops across a high branch point are the branch changes of the
# walk. At each tree node the next child (a subtree, or the node's own flops)
# is the one whose nearest flop costs least from where the walk stands: the
# distance in um plus restitch_skew_cost um for each ps by which the hold
# skew of that hop exceeds restitch_tolerance, so that a later capture clock
# is taken only where it is close. Within a leaf the flops follow a nearest
# neighbour path from the entry. The tree's subtrees are clusters on the die,
# so contiguous pieces of the walk are compact regions, and the walk is cut
# into the eight chains by flop count.

proc subtree_flops {net} {
  global members children below
  if {![dict exists $below $net]} {
    set flops [expr {[dict exists $members $net] ? [dict get $members $net] : {}}]
    if {[dict exists $children $net]} {
      foreach child [dict get $children $net] {
        lappend flops {*}[subtree_flops $child]
      }
    }
    dict set below $net $flops
  }
  return [dict get $below $net]
}

proc distance {inst x y} {
  global flop_x flop_y
  return [expr {abs([dict get $flop_x $inst] - $x) + abs([dict get $flop_y $inst] - $y)}]
}

# Nearest neighbour path through one leaf's flops from the walk's position.
# The walk's end flop, where the leaf holds it, comes last.
proc walk_leaf {flops} {
  global walk_x walk_y walk_last walk_order walk_end flop_x flop_y
  set end_index [lsearch -exact $flops $walk_end]
  if {$end_index >= 0} {
    set flops [lreplace $flops $end_index $end_index]
  }
  while {[llength $flops] > 0} {
    set best_index 0
    set best_distance [distance [lindex $flops 0] $walk_x $walk_y]
    for {set index 1} {$index < [llength $flops]} {incr index} {
      set value [distance [lindex $flops $index] $walk_x $walk_y]
      if {$value < $best_distance} {
        set best_distance $value
        set best_index $index
      }
    }
    set inst [lindex $flops $best_index]
    set flops [lreplace $flops $best_index $best_index]
    lappend walk_order $inst
    set walk_last $inst
    set walk_x [dict get $flop_x $inst]
    set walk_y [dict get $flop_y $inst]
  }
  if {$end_index >= 0} {
    lappend walk_order $walk_end
    set walk_last $walk_end
    set walk_x [dict get $flop_x $walk_end]
    set walk_y [dict get $flop_y $walk_end]
  }
}

proc walk_tree {net} {
  global members children walk_x walk_y walk_last walk_order walk_end_path dbu
  global restitch_tolerance restitch_skew_cost
  set items {}
  if {[dict exists $children $net]} {
    set items [dict get $children $net]
  }
  if {[dict exists $members $net]} {
    lappend items ""
  }
  while {[llength $items] > 0} {
    set best_cost ""
    set best_index 0
    set index -1
    foreach item $items {
      incr index

      # The branch that holds the walk's end flop waits for the last turn
      if {[llength $items] > 1 && (($item eq "" && [dict exists $walk_end_path $net] &&
           [dict get $walk_end_path $net] eq "own") || ($item ne "" && [dict exists $walk_end_path $item]))} {
        continue
      }
      set flops [expr {$item eq "" ? [dict get $members $net] : [subtree_flops $item]}]
      set entry ""
      set entry_distance ""
      foreach inst $flops {
        set value [distance $inst $walk_x $walk_y]
        if {$entry eq "" || $value < $entry_distance} {
          set entry $inst
          set entry_distance $value
        }
      }
      set cost [expr {double($entry_distance) / $dbu}]
      if {$walk_last ne ""} {
        set excess [expr {[hold_skew $walk_last $entry] - $restitch_tolerance}]
        if {$excess > 0} {
          set cost [expr {$cost + $restitch_skew_cost * $excess}]
        }
      }
      if {$best_cost eq "" || $cost < $best_cost} {
        set best_cost $cost
        set best_index $index
      }
    }
    set item  [lindex $items $best_index]
    set items [lreplace $items $best_index $best_index]
    if {$item eq ""} {
      walk_leaf [dict get $members $net]
    } else {
      walk_tree $item
    }
  }
}

set flop_x [dict create]
set flop_y [dict create]
foreach inst $scan_flops {
  lassign [inst_centre $inst] x y
  dict set flop_x $inst $x
  dict set flop_y $inst $y
}
set below [dict create]

# The core domain comes first, from the first chain's scan input, so the one
# chain that reaches the fabric domain crosses it once, at its end. The core
# walk ends on the core flop nearest the fabric flops' centre, and the fabric
# walk starts there, so that the lockup latch between the two sits on a
# short hop.
proc end_path {flop} {
  global leaf_of parent
  set leaf [dict get $leaf_of $flop]
  set path [dict create $leaf own]
  for {set net [dict get $parent $leaf]} {$net ne "NULL"} {set net [dict get $parent $net]} {
    dict set path $net branch
  }
  return $path
}

set pin_box [[$block findBTerm scan_in\[0\]] getBBox]
set walk_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set walk_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set ordered {}
foreach root $roots domain $domain_names {
  set walk_order {}
  set walk_last ""
  set walk_end ""
  set walk_end_path [dict create]
  if {$domain ne [lindex $domain_names end]} {
    set next_flops [dict get $domains [lindex $domain_names end]]
    set centre_x [expr {[tcl::mathop::+ {*}[lmap inst $next_flops {dict get $flop_x $inst}]] / [llength $next_flops]}]
    set centre_y [expr {[tcl::mathop::+ {*}[lmap inst $next_flops {dict get $flop_y $inst}]] / [llength $next_flops]}]
    foreach inst [dict get $domains $domain] {
      set value [distance $inst $centre_x $centre_y]
      if {$walk_end eq "" || $value < $end_distance} {
        set walk_end $inst
        set end_distance $value
      }
    }
    set walk_end_path [end_path $walk_end]
  }
  walk_tree $root
  if {[llength $walk_order] != [llength [dict get $domains $domain]]} {
    flow_fail "the walk of $domain reached [llength $walk_order] of [llength [dict get $domains $domain]] scan flops"
  }
  lappend ordered {*}$walk_order
  puts "scan_restitch: [llength $walk_order] scan flops in $domain"
}

# ============================================================================
# Chains
# ============================================================================

set total [llength $ordered]
set chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set first [expr {$chain * $total / $scan_chain_count}]
  set last  [expr {($chain + 1) * $total / $scan_chain_count - 1}]
  set chain_members [lrange $ordered $first $last]

  # No chain may end on a flop that receives a crossing. The nearest flop
  # before the tail that does not is moved to the end.
  set tail_index [expr {[llength $chain_members] - 1}]
  while {$tail_index > 0} {
    set tail [lindex $chain_members $tail_index]
    if {![receives_crossing $tail [dict get $domain_of $tail]]} {
      break
    }
    incr tail_index -1
  }
  if {$tail_index == 0} {
    flow_fail "chain $chain has no flop that may end it"
  }
  set tail [lindex $chain_members $tail_index]
  set chain_members [concat [lreplace $chain_members $tail_index $tail_index] [list $tail]]
  lappend chains $chain_members
}

set lengths [lmap chain_members $chains {llength $chain_members}]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
if {$longest > (1.0 + $scan_balance_limit) * $shortest} {
  flow_fail "chain lengths $shortest to $longest differ by more than [expr {100 * $scan_balance_limit}]%"
}

# ============================================================================
# Stitching
# ============================================================================

# The old chain wiring is taken off: every scan input, the lockup latches
# and the tail buffers. The head buffers keep their nets.
set lockup_latches {}
foreach inst [$block getInsts] {
  if {[string match scan_lockup_* [$inst getName]]} {
    lappend lockup_latches $inst
  }
}
if {[llength $lockup_latches] != [llength $domain_names] - 1} {
  flow_fail "[llength $lockup_latches] lockup latches for [llength $domain_names] clock domains"
}
set port_buffer_master [$db findMaster $scan_port_buffer]
if {$port_buffer_master eq "NULL"} {
  flow_fail "cell $scan_port_buffer not found"
}
set old_nets [dict create]
set new_tail_buffers 0
foreach inst $scan_flops {
  set iterm [$inst findITerm SI]
  if {[$iterm getNet] ne "NULL"} {
    dict set old_nets [$iterm getNet] 1
    $iterm disconnect
  }
}

# The latch is untouchable for repair, so it is released while it is wired
foreach latch $lockup_latches {
  $latch setDoNotTouch 0
  foreach pin {D CLK} {
    set iterm [$latch findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      dict set old_nets [$iterm getNet] 1
      $iterm disconnect
    }
  }
}
set tail_buffers {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set pin [lindex $tail_pins $chain]
  if {[$pin getNet] ne "NULL"} {
    dict set old_nets [$pin getNet] 1
    $pin disconnect
  }
  set buffer [$pin getInst]
  if {[$buffer getName] ne "scan_out_tail_$chain"} {

    # Repair took the tail buffer away, so a new one drives the port side
    if {[$block findInst scan_out_tail_$chain] ne "NULL"} {
      flow_fail "scan_out_tail_$chain is not on the path to scan_out\[$chain\]"
    }
    set buffer [odb::dbInst_create $block $port_buffer_master scan_out_tail_$chain]
    set name scan_out_tail_${chain}_net
    for {set index 1} {[$block findNet $name] ne "NULL"} {incr index} {
      set name scan_out_tail_${chain}_net_$index
    }
    set net [odb::dbNet_create $block $name]
    [$buffer findITerm Y] connect $net
    $pin connect $net
    incr new_tail_buffers
  }
  lappend tail_buffers $buffer
}

# QN of each flop drives SI of the next. Between the domains the lockup latch
# sits on the launching flop's clock leaf, open while that clock is low, so
# the fabric flop after it samples data launched half a cycle earlier.
set hop_buffers 0
set lockups 0
set chain_report {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set chain_members [lindex $chains $chain]
  move_iterm [[lindex $chain_members 0] findITerm SI] [head_net $chain]
  set previous ""
  foreach inst $chain_members {
    if {$previous ne ""} {
      set link_net [output_net $previous]
      if {[dict get $domain_of $previous] ne [dict get $domain_of $inst]} {
        if {$lockups >= [llength $lockup_latches]} {
          flow_fail "more domain crossings than lockup latches"
        }
        set latch [lindex $lockup_latches $lockups]
        [$latch findITerm D]   connect $link_net
        [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
        set link_net [[$latch findITerm Q] getNet]
        if {$link_net eq "NULL"} {
          set link_net [odb::dbNet_create $block [$latch getName]_q]
          [$latch findITerm Q] connect $link_net
        }
        lassign [inst_centre $previous] x0 y0
        lassign [inst_centre $inst] x1 y1
        place_new $latch [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
        $latch setDoNotTouch 1
        incr lockups
      }

      # A long hop gets a buffer beside its launching flop, which keeps the
      # wire off the flop's functional output
      if {[dict get $domain_of $previous] eq [dict get $domain_of $inst] &&
          [distance $inst [dict get $flop_x $previous] [dict get $flop_y $previous]] >
          $restitch_buffer_length * $dbu} {
        set buffer [odb::dbInst_create $block $port_buffer_master scan_hop_buffer_$hop_buffers]
        [$buffer findITerm A] connect $link_net
        set link_net [odb::dbNet_create $block scan_hop_buffer_${hop_buffers}_net]
        [$buffer findITerm Y] connect $link_net
        set box [$previous getBBox]
        place_new $buffer [$box xMax] [$box yMin]
        incr hop_buffers
      }
      move_iterm [$inst findITerm SI] $link_net
    }
    set previous $inst
  }

  # Tail buffer beside the new tail
  set tail   [lindex $chain_members end]
  set buffer [lindex $tail_buffers $chain]
  [$buffer findITerm A] connect [output_net $tail]
  set box [$tail getBBox]
  place_new $buffer [$box xMax] [$box yMin]

  lappend chain_report [format "chain %d  %5d flops  head %-40s tail %s" \
    $chain [llength $chain_members] [[lindex $chain_members 0] getName] [$tail getName]]
}
if {$lockups != [llength $lockup_latches]} {
  flow_fail "$lockups domain crossings for [llength $lockup_latches] lockup latches"
}

# Nets of the old stitch left without loads go, with the buffers and
# inverters that repair had put on them
set removed_nets  0
set removed_cells 0
set queue   [dict keys $old_nets]
set removed [dict create]
while {[llength $queue] > 0} {
  set net   [lindex $queue end]
  set queue [lrange $queue 0 end-1]
  if {[dict exists $removed $net] || [dict exists $parent $net] || [llength [$net getBTerms]] > 0} {
    continue
  }
  set loaded 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set loaded 1
    }
  }
  if {$loaded} {
    continue
  }
  set driver [driver_iterm $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {([is_buffer $inst] || [is_inverter $inst]) && ![$inst isDoNotTouch]} {
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      incr removed_cells
      if {$input ne "NULL"} {
        lappend queue $input
      }
    }
  }
  dict set removed $net 1
  odb::dbNet_destroy $net
  incr removed_nets
}

# The wiring must give back the chains as ordered
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  if {[trace_chain $chain] ne [lindex $chains $chain]} {
    flow_fail "chain $chain as wired differs from its order"
  }
}
puts "scan_restitch: $lockups lockup latch(es) moved, $new_tail_buffers tail buffer(s) made anew, $hop_buffers hops longer than $restitch_buffer_length um buffered, $removed_cells buffers and inverters of the old stitch removed"

# ============================================================================
# Spare cells
# ============================================================================

# Spare flops stay off the chains and take their clock from the nearest leaf
# only now that the leaves are final
if {$spare_cells} {
  source flow/spares.tcl
  connect_spare_clocks
}

# ============================================================================
# Legalization
# ============================================================================

global_connect
detailed_placement -max_displacement $max_displacement
optimize_mirroring
estimate_parasitics -placement

# ============================================================================
# Checks, reports and checkpoint
# ============================================================================

if {[catch {check_placement -verbose} message]} {
  flow_fail "placement is not legal: $message"
}
check_stage placed

file mkdir $build_dir/reports
set file [open $build_dir/reports/7_scan_chains.rpt w]
foreach line $chain_report {
  puts $file $line
  puts "scan_restitch: $line"
}
puts $file "lockup latches $lockups"
close $file

# The new figures are taken on the legal placement, with arrivals measured
# again
measure_arrivals
set new_figures [stitch_figures $chains]
set file [open $build_dir/reports/7_restitch.rpt w]
puts $file "Scan stitch along the clock tree, against the stitch of the clock tree stage"
puts $file ""
puts $file "Arrivals at $restitch_corner. \"later\" counts hops whose capture clock arrives later than"
puts $file "the launch clock by more than 0, 5 and 10 ps (mean of early and late arrival); \"skew\" counts"
puts $file "them by late capture less early launch less the pessimism of the shared clock path, as hold"
puts $file "sees it. \"length\" is the Manhattan length of the QN to SI hops between flop centres, and"
puts $file "\"hold\" the scan inputs with hold slack below $hold_margin ps before hold repair."
puts $file ""
puts $file [format "%-4s %5s %6s %6s %6s  %5s %5s %5s  %5s %5s %5s  %9s %7s" \
  stitch chain flops leaves "leaf" "later" "" "" "skew" "" "" "length" "hold"]
puts $file [format "%-4s %5s %6s %6s %6s  %5s %5s %5s  %5s %5s %5s  %9s %7s" \
  "" "" "" "" hops ">0" ">5" ">10" ">0" ">5" ">10" "um" "<margin"]
foreach line [figure_lines old $old_figures] {
  puts $file $line
}
foreach line [figure_lines new $new_figures] {
  puts $file $line
}
close $file
foreach label {old new} figures [list $old_figures $new_figures] {
  set line [lindex [figure_lines $label $figures] end]
  lassign $line - - flops leaves leaf_hops later_0 later_5 later_10 skew_0 skew_5 skew_10 length below
  puts [format "scan_restitch: %s stitch %d leaf hops, %d/%d/%d later by >0/5/10 ps, %d/%d/%d by hold skew, %.0f um, %d scan inputs below the hold margin" \
    $label $leaf_hops $later_0 $later_5 $later_10 $skew_0 $skew_5 $skew_10 $length $below]
}

report_paths 7_restitch
report_stage 7_restitch [clocked_scenes]
write_db      $build_dir/7_restitch.odb
write_def     $build_dir/7_restitch.def
write_verilog $build_dir/7_restitch.v
