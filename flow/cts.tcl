# ----------------------------------------------------------------------------
# cts.tcl  Clock trees, then setup and hold repair
# ----------------------------------------------------------------------------

source flow/config.tcl
source flow/common.tcl

open_stage $build_dir/6_detail.odb $timing_corners

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Clock trees
# ============================================================================

# SRAM clock gates
# Each SRAM has a clock gate of its own, and its clock pin is a large load.
# The gate is moved beside that pin, so that the tree builder sizes it for a
# short wire and balances it as a leaf gate of the register tree. Taking the
# pins off the gates while the tree is built, as for SRAMs on a clock net,
# left the gates without loads, and the builder then clocked the SRAMs 60 to
# 120 ps after the registers.
set gate_offset [expr {int(round($sram_gate_offset * $dbu))}]
set row_height_dbu [expr {int(round($row_height * $dbu))}]
set sram_gates  0
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm  [$inst findITerm $sram_clock_pin]
  set driver [driver_iterm [$iterm getNet]]
  if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    flow_fail "SRAM [$inst getName] is not clocked by a clock gate of its own"
  }
  set gate [$driver getInst]
  lappend sram_clocks $iterm
  if {[llength [[$iterm getNet] getITerms]] != 2} {
    flow_fail "clock gate [$gate getName] drives more than SRAM [$inst getName]"
  }
  set pin_box [$iterm getBBox]
  set pin_y   [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  $gate setLocation [expr {[$pin_box xMax] + $gate_offset}] [expr {$pin_y - $row_height_dbu / 2}]
  incr sram_gates
}
detailed_placement -max_displacement $max_displacement
estimate_parasitics -placement
puts "cts: $sram_gates SRAM clock gates moved beside their clock pins"

# Spare flops
# A spare flop on the tree is a sink of its own, far from the registers of
# its net, and drew about 70 more clock buffers in a trial; behind the tree
# the stitch stage hangs each on the leaf of its nearest register. Their
# clock pins are therefore taken off while the tree is built.
if {$spare_cells} {
  if {!$scan_restitch} {
    flow_fail "spare flops take their leaves in the stitch stage behind the tree (scan_restitch 1)"
  }
  set spare_flops 0
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
      [$inst findITerm CLK] disconnect
      incr spare_flops
    }
  }
  puts "cts: clock pins of $spare_flops spare flops taken off for the tree"
}

# Clock slew is held to sign-off's limit at the typical corner, here at the
# slow one
set_max_transition $clock_max_slew -clock_path [all_clocks]

clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -max_skew $clock_max_skew \
  {*}$clock_tree_options

# SRAM clocks ahead of the registers
# Each SRAM clock gate takes its clock from the net sram_clock_advance
# buffers above its leaf, so that the SRAM clocks arrive that many tree
# levels before the registers that write them. The hold time of the SRAMs'
# write pins is then met by the tree rather than by a buffer chain per pin.
if {$sram_clock_advance > 0} {
  foreach iterm $sram_clocks {
    set gate     [[driver_iterm [$iterm getNet]] getInst]
    set clock_in [$gate findITerm CLK]
    set net      [$clock_in getNet]
    for {set level 0} {$level < $sram_clock_advance} {incr level} {
      set driver [driver_iterm $net]
      if {$driver eq "NULL" || ![regexp {^BUF} [master_base [[[$driver getInst] getMaster] getName]]]} {
        flow_fail "the clock of [$gate getName] has no tree buffer $sram_clock_advance levels up"
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    $clock_in disconnect
    $clock_in connect $net
    puts "cts: [$gate getName] clocked from [$net getName], $sram_clock_advance levels above its leaf"
  }
}

# ============================================================================
# Timing behind the tree
# ============================================================================

# The constraints are read again so that the port budgets follow the tree
define_clocked_scenes
set_wire_values
estimate_parasitics -placement
read_clocked_constraints

file mkdir $build_dir/reports
report_clock_skew -digits 1 > $build_dir/reports/7_cts_skew.rpt
foreach corner $timing_corners {
  report_clock_latency -corner $corner -digits 1 >> $build_dir/reports/7_cts_skew.rpt
}

# SRAM clock arrival beside the registers' mean, which the port budgets use
set file [open $build_dir/reports/7_cts_sram_clock.rpt w]
foreach corner $timing_corners {
  puts $file [format "%s register mean %.1f" $corner [mean_clock_arrival core_clk $corner]]
  foreach iterm $sram_clocks {
    with_output_to_variable arrival {report_arrival -scene $corner -digits 1 [[$iterm getInst] getName]/$sram_clock_pin}
    puts $file [string trim $arrival]
  }
}
close $file

report_paths 7_cts_built
report_stage 7_cts_built [clocked_scenes]

# Electrical repair
repair_design -slew_margin $max_slew_margin -cap_margin $max_cap_margin

# Setup, then hold in both modes at both corners
repair_timing -setup -setup_margin $cts_setup_margin

# Spare setup slack above the margin given back for power
if {$power_recovery_percent > 0} {
  repair_timing -recover_power $power_recovery_percent -setup_margin $power_recovery_margin
}

# A stitch that follows the built leaves is a stage of its own between the
# tree and hold repair, which then follows in a stage of its own too
if {$scan_restitch} {
  detailed_placement -max_displacement $max_displacement
  estimate_parasitics -placement
  report_paths 7_tree
  report_stage 7_tree [clocked_scenes]
  write_db $build_dir/7_tree.odb
  exit
}

repair_timing -hold -hold_margin $hold_margin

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

report_clock_skew -digits 1 >> $build_dir/reports/7_cts_skew.rpt
report_paths 7_cts
report_cell_usage -verbose > $build_dir/reports/7_cts_cells.rpt
report_stage 7_cts [clocked_scenes]
write_db      $build_dir/7_cts.odb
write_def     $build_dir/7_cts.def
write_verilog $build_dir/7_cts.v
