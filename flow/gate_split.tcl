# ----------------------------------------------------------------------------
# gate_split.tcl  Clock gates split where their sinks' slew is high
# ----------------------------------------------------------------------------

source flow/config.tcl
source flow/common.tcl

open_clocked_stage $build_dir/8_route.odb $build_dir/8_route.spef

set block [ord::get_db_block]
file mkdir $build_dir/reports

# ============================================================================
# Gates whose sinks see too slow a clock edge
# ============================================================================

proc gate_sinks {gate} {
  set sinks {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Worst slew in ps at a pin over the corners loaded
proc sink_slew {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

proc worst_sink_slew {gate} {
  set worst 0.0
  foreach iterm [gate_sinks $gate] {
    set worst [expr {max($worst, [sink_slew $iterm])}]
  }
  return $worst
}

# Sign-off reads the slew at the registers' clock pins, so only gates that
# drive registers alone are split. A gate in front of tree buffers would move
# the clock of every register behind them.
proc drives_registers {gate} {
  set registers 0
  foreach iterm [gate_sinks $gate] {
    if {![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
    incr registers
  }
  return [expr {$registers > 1}]
}

set split_gates {}
if {$gate_split_slew ne ""} {
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
      continue
    }
    set worst [worst_sink_slew $inst]
    if {[drives_registers $inst] && $worst > $gate_split_slew} {
      lappend split_gates $inst
      puts [format "gate_split: %s worst sink slew %.1f ps" [$inst getName] $worst]
    }
  }
}
puts "gate_split: [llength $split_gates] clock gates with a sink slew above $gate_split_slew ps"

# ============================================================================
# Split
# ============================================================================

# Each gate keeps the half of its sinks on one side of the median along the
# longer side of their box, and a twin on the same clock, enable and scan
# enable drives the other half from its centroid. Spare flops stay on the
# gate, since their nets are held. Returns the nets to route again.
proc split_gate {gate} {
  global block

  set sinks {}
  set xs {}
  set ys {}
  foreach iterm [gate_sinks $gate] {
    if {[string match spare_* [[$iterm getInst] getName]]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list $iterm $x $y]
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sinks [lsort -integer -index $axis $sinks]
  set moved [lrange $sinks [expr {[llength $sinks] / 2}] end]

  set name [$gate getName]
  set twin [odb::dbInst_create $block [$gate getMaster] ${name}_twin]
  foreach pin {CLK ENA SE} {
    [$twin findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  set gated [[$gate findITerm GCLK] getNet]
  set twin_net [odb::dbNet_create $block [$gated getName]_twin]
  $twin_net setSigType CLOCK
  [$twin findITerm GCLK] connect $twin_net

  set sum_x 0
  set sum_y 0
  foreach sink $moved {
    lassign $sink iterm x y
    $iterm disconnect
    $iterm connect $twin_net
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $moved]
  $twin setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $twin setPlacementStatus PLACED
  $twin setDoNotTouch 1
  puts [format "gate_split: %s keeps %d sinks, %s takes %d" $name [expr {[llength $sinks] - $count}] \
    [$twin getName] $count]
  return [list [[$gate findITerm CLK] getNet] [[$gate findITerm ENA] getNet] [[$gate findITerm SE] getNet] \
    $gated $twin_net]
}

if {[llength $split_gates] > 0} {
  remove_fillers
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getOrigin]
  }
  global_route -start_incremental

  set touched [dict create]
  foreach gate $split_gates {
    foreach net [split_gate $gate] {
      dict set touched [$net getName] $net
    }
  }
  global_connect
  detailed_placement -max_displacement $max_displacement

  # Spares stay in place, and cells that legalization moved have their nets
  # routed again
  set moved_cells 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] eq [$inst getOrigin]} {
      continue
    }
    if {[string match spare_* $name]} {
      flow_fail "spare cell $name was moved by legalization"
    }
    incr moved_cells
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "gate_split: $moved_cells cells moved by legalization, [dict size $touched] nets routed again"
  global_route -end_incremental

  lassign [split $route_signal_layers -] bottom_layer top_layer
  detailed_route \
    -output_drc           $build_dir/reports/8_gate_split_drc.rpt \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer    $top_layer \
    -or_seed              $route_seed \
    -verbose              1

  set drc_count 0
  if {[file exists $build_dir/reports/8_gate_split_drc.rpt]} {
    set file [open $build_dir/reports/8_gate_split_drc.rpt]
    set drc_count [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
  }
  puts "gate_split: $drc_count router violations"
  if {$drc_count > 0} {
    flow_fail "$drc_count router violations left, listed in $build_dir/reports/8_gate_split_drc.rpt"
  }

  filler_placement $filler_masters
  global_connect
  if {[catch {check_placement -verbose} message]} {
    flow_fail "placement is not legal after the split: $message"
  }
}

# ============================================================================
# Checkpoint, extraction and reports
# ============================================================================

# Extraction drops the router's patches, so the layout is written first. The
# ECO stage repairs what the earlier clock of the moved sinks costs.
write_db      $build_dir/8_gate_split.odb.new
write_def     $build_dir/8_gate_split.def
write_verilog -remove_cells $filler_masters $build_dir/8_gate_split.v

if {[llength $split_gates] > 0} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $build_dir/8_gate_split.spef
  read_spef  $build_dir/8_gate_split.spef
  set worst 0.0
  foreach gate $split_gates {
    set worst [expr {max($worst, [worst_sink_slew $gate],
                         [worst_sink_slew [$block findInst [$gate getName]_twin]])}]
  }
  puts [format "gate_split: worst sink slew of the split gates %.1f ps" $worst]
} else {
  file copy -force $build_dir/8_route.spef $build_dir/8_gate_split.spef
}

check_stage placed
report_clock_skew -digits 1 > $build_dir/reports/8_gate_split_skew.rpt
report_paths 8_gate_split
report_stage 8_gate_split [clocked_scenes]
file rename -force $build_dir/8_gate_split.odb.new $build_dir/8_gate_split.odb
