# ----------------------------------------------------------------------------
# scan_swap.tcl  Replace every plain flop by its scan twin
# ----------------------------------------------------------------------------

source flow/config.tcl
source flow/common.tcl

open_stage $build_dir/1_floorplan.odb

set db    [ord::get_db]
set block [ord::get_db_block]

# ============================================================================
# Reset synchronizers
# ============================================================================

# The only flops with an asynchronous clear are the two stages of each reset
# synchronizer. They stay as they are. The first stage samples a tie-high
# cell and the second stage samples the first.
proc is_async_flop {inst} {
  set master [$inst getMaster]
  return [expr {[$master findMTerm RESETN] ne "NULL" || [$master findMTerm SETN] ne "NULL"}]
}

proc driver_inst {net} {
  set iterm [driver_iterm $net]
  return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getInst]}]
}

set first_stages  {}
set second_stages {}
foreach inst [$block getInsts] {
  if {![is_async_flop $inst]} {
    continue
  }
  set driver [driver_inst [[$inst findITerm D] getNet]]
  if {$driver ne "NULL" && [string match TIEHI* [[$driver getMaster] getName]]} {
    lappend first_stages $inst
  } else {
    lappend second_stages $inst
  }
}
foreach inst $second_stages {
  set driver [driver_inst [[$inst findITerm D] getNet]]
  set hops 0
  while {$driver ne "NULL" && ![is_async_flop $driver] && $hops < 2 &&
         [regexp {^(INV|BUF)} [[$driver getMaster] getName]]} {
    set driver [driver_inst [[$driver findITerm A] getNet]]
    incr hops
  }
  if {$driver eq "NULL" || [lsearch $first_stages $driver] < 0} {
    flow_fail "flop [$inst getName] has an asynchronous clear but is no reset synchronizer stage, so it cannot be scanned"
  }
}
if {[llength $first_stages] != [llength $second_stages]} {
  flow_fail "[llength $first_stages] first and [llength $second_stages] second reset synchronizer stages"
}
foreach inst [concat $first_stages $second_stages] {
  if {![string match $reset_sync_pattern [$inst getName]]} {
    puts "scan_swap: note, reset synchronizer flop [$inst getName] does not match $reset_sync_pattern"
  }
}
puts "scan_swap: [llength $first_stages] reset synchronizers left without scan"

# ============================================================================
# Swap
# ============================================================================

# The scan twin has two more pins, so the flop is made anew under its own
# name. SDFH has only QN, so a flop that drove Q gets an inverter behind it.
set swapped   0
set inverters 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set base   [master_base $name]
  if {![string match DFF* $base] || [is_async_flop $inst]} {
    continue
  }
  if {![dict exists $scan_twins $base]} {
    flow_fail "flop [$inst getName] ($name) has no scan twin"
  }
  set twin [$db findMaster [dict get $scan_twins $base]_ASAP7_75t_[vt_suffix $name]]
  if {$twin eq "NULL"} {
    flow_fail "scan twin of $name not found"
  }

  set inst_name [$inst getName]
  set origin    [$inst getOrigin]
  set status    [$inst getPlacementStatus]
  set clock_net [[$inst findITerm CLK] getNet]
  set data_net  [[$inst findITerm D] getNet]
  set q_iterm   [$inst findITerm QN]
  set inverted  0
  if {$q_iterm eq "NULL"} {
    set q_iterm  [$inst findITerm Q]
    set inverted 1
  }
  set output_net [$q_iterm getNet]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $twin $inst_name]
  [$scan_inst findITerm CLK] connect $clock_net
  [$scan_inst findITerm D]   connect $data_net
  if {$status ne "NONE"} {
    $scan_inst setOrigin {*}$origin
    $scan_inst setPlacementStatus $status
  }
  if {$inverted && $output_net ne "NULL"} {
    set inner_net [odb::dbNet_create $block ${inst_name}_qn]
    [$scan_inst findITerm QN] connect $inner_net
    set inverter_master [$db findMaster ${scan_inverter}_ASAP7_75t_[vt_suffix $name]]
    set inverter [odb::dbInst_create $block $inverter_master ${inst_name}_polarity]
    [$inverter findITerm A] connect $inner_net
    [$inverter findITerm Y] connect $output_net
    incr inverters
  } elseif {$output_net ne "NULL"} {
    [$scan_inst findITerm QN] connect $output_net
  }
  incr swapped
}
puts "scan_swap: $swapped flops swapped, $inverters polarity inverters added"

# ============================================================================
# Checks and checkpoint
# ============================================================================

global_connect
check_stage none 1
report_stage 2_scan_swap
write_db $build_dir/2_scan_swap.odb
