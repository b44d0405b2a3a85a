# ----------------------------------------------------------------------------
# floorplan.tcl  Outline, SRAM groups, rows, taps and pins
# ----------------------------------------------------------------------------

source flow/config.tcl
source flow/common.tcl

set_thread_count $thread_count
read_libraries
if {![file exists $netlist_file]} {
  flow_fail "netlist $netlist_file not found"
}
read_verilog $netlist_file
link_design $top_module
read_sdc_checked $sdc_file
set_dont_use $dont_use_cells

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$db getDbuPerMicron]

# ============================================================================
# Core size from the netlist
# ============================================================================

# Flops are counted at the area of their scan twin, and Q-only flops with the
# inverter that keeps their polarity, so that the design as first placed
# sits at the target utilization.
proc master_area {master} {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set sram_master_db [$db findMaster $sram_master]
set sram_width     [expr {double([$sram_master_db getWidth]) / $dbu}]
set sram_height    [expr {double([$sram_master_db getHeight]) / $dbu}]

set cell_area  0.0
set sram_area  0.0
set sram_insts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $sram_master} {
    lappend sram_insts $inst
    set sram_area [expr {$sram_area + [master_area $master]}]
    continue
  }
  if {[$master isBlock]} {
    flow_fail "unexpected macro [$inst getName] ([$master getName])"
  }
  set name [$master getName]
  set base [master_base $name]
  if {[dict exists $scan_twins $base]} {
    set twin [$db findMaster [dict get $scan_twins $base]_ASAP7_75t_[vt_suffix $name]]
    set cell_area [expr {$cell_area + [master_area $twin]}]
    if {[string match DFFHQx* $base]} {
      set inverter [$db findMaster ${scan_inverter}_ASAP7_75t_[vt_suffix $name]]
      set cell_area [expr {$cell_area + [master_area $inverter]}]
    }
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}
if {[llength $sram_insts] != $sram_count} {
  flow_fail "expected $sram_count instances of $sram_master, found [llength $sram_insts]"
}
if {$sram_layout ni {band row}} {
  flow_fail "unknown SRAM layout $sram_layout"
}

# Taps come on top of the cells. Tap cells stand in a checkerboard, one per
# two tap distances in each row, and end caps close both ends of every row
# piece. Each row beside an SRAM group is cut into one piece per SRAM
# column. The tap count follows the size, so the size is found in a few
# rounds.
set tap_area   [master_area [$db findMaster $tap_master]]
set band_rows  [expr {2 * ($sram_height + $sram_halo) / $row_height}]
set columns    3
set core_area  [expr {($cell_area + $sram_area) / $target_utilization}]
for {set round 0} {$round < 4} {incr round} {
  set core_height [expr {sqrt($core_area / $target_aspect)}]
  set core_width  [expr {$core_height * $target_aspect}]
  set rows        [expr {$core_height / $row_height}]
  set row_pieces  [expr {$rows + ($columns - 1) * $band_rows}]
  set row_length  [expr {$rows * $core_width - $band_rows * $columns * ($sram_width + 2 * $sram_halo)}]
  set taps        [expr {$row_length / (2 * $tap_distance) + 2 * $row_pieces}]
  set core_area   [expr {($cell_area + $sram_area + $taps * $tap_area) / $target_utilization}]
}

set row_count   [expr {int(round($core_height / $row_height))}]
set core_height [expr {$row_count * $row_height}]
set site_count  [expr {int(round($core_height * $target_aspect / $site_width))}]

# A released outline fixes the rows and sites instead
if {[llength $core_rows_sites] == 2} {
  lassign $core_rows_sites row_count site_count
  set core_height [expr {$row_count * $row_height}]
  puts "floorplan: core of $row_count rows and $site_count sites as set"
}
set core_width  [expr {$site_count * $site_width}]

puts [format "floorplan: cells %.1f um2, SRAMs %.1f um2, core %.3f x %.3f um (%d rows)" \
  $cell_area $sram_area $core_width $core_height $row_count]

set core_llx $core_margin
set core_lly $core_margin
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
set die_urx  [expr {$core_urx + $core_margin}]
set die_ury  [expr {$core_ury + $core_margin}]

initialize_floorplan \
  -die_area  [list 0 0 $die_urx $die_ury] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury] \
  -site      $site_name
source $tracks_script

# ============================================================================
# SRAM groups
# ============================================================================

# The two SRAMs of one line share address and write data, so each pair takes
# one column, the first of the pair against the north edge and the second
# against the south edge. MY puts the pins on the east side, facing the channel.
set sram_names {}
foreach inst $sram_insts {
  lappend sram_names [$inst getName]
}
set sram_insts {}
foreach name [lsort -dictionary $sram_names] {
  lappend sram_insts [$block findInst $name]
}

set column_pitch   [expr {$sram_width + $sram_channel}]
set group_west     $core_llx
set group_offset   $sram_row_offset
if {$sram_layout eq "row"} {
  set columns    $sram_count
  set group_west [expr {$core_llx + $sram_row_offset}]
} elseif {$sram_band_offset > 0.0} {
  set group_west   [expr {$core_llx + $sram_band_offset}]
  set group_offset $sram_band_offset
}
if {$group_offset + $columns * $column_pitch > $sram_band_width + 0.01} {
  flow_fail "$columns SRAM columns of [format %.2f $column_pitch] um exceed the $sram_band_width um band"
}

# Pins on tracks
# The router reaches an SRAM pin only along its own M4 track, so each SRAM is
# moved into the core by less than one track pitch, until the centres of its
# signal pins lie on tracks.
set track_grid [$block findTrackGrid [[$db getTech] findLayer $sram_pin_layer]]
lassign [$track_grid getGridPatternY 0] track_origin track_count track_step
set pin_phases {}
foreach mterm [$sram_master_db getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend pin_phases [expr {(([$box yMin] + [$box yMax]) / 2) % $track_step}]
    }
  }
}
set pin_phases [lsort -unique -integer $pin_phases]
if {[llength $pin_phases] != 1} {
  flow_fail "the signal pins of $sram_master lie on [llength $pin_phases] different track offsets"
}

set index 0
foreach inst $sram_insts {
  if {$sram_layout eq "row"} {
    set column [expr {$index}]
    set north  [expr {$sram_row_edge eq "north"}]
  } else {
    set column [expr {$index / 2}]
    set north  [expr {$index % 2 == 0}]
  }
  set x [expr {$group_west + $column * $column_pitch}]
  if {$north} {
    set edge  [expr {int(round(($core_ury - $sram_height) * $dbu))}]
    set shift [expr {-(($edge + $pin_phases - $track_origin) % $track_step)}]
  } else {
    set edge  [expr {int(round($core_lly * $dbu))}]
    set shift [expr {($track_origin - $edge - $pin_phases) % $track_step}]
  }
  set y [expr {double($edge + $shift) / $dbu}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $sram_orientation -exact
  $inst setPlacementStatus FIRM
  set halo [expr {int(round($sram_halo * $dbu))}]
  odb::dbBox_create $inst $halo $halo $halo $halo
  puts [format "floorplan: %-40s column %d %s at (%.3f, %.3f) %s" [$inst getName] $column \
    [expr {$north ? "north" : "south"}] $x $y $sram_orientation]
  incr index
}

# Channel mouths
# Global placement would fill the channels' open ends with logic and block
# the wires that leave the SRAM pins, so each mouth gets a soft blockage.
set group_east [expr {$group_west + $columns * $column_pitch}]
set south_edge [expr {$core_lly + $sram_height}]
set north_edge [expr {$core_ury - $sram_height}]
set mouths     [list $south_edge $north_edge]
if {$sram_layout eq "row"} {
  set mouths [expr {$sram_row_edge eq "north" ? $north_edge : $south_edge}]
}
for {set column 0} {$column < $columns} {incr column} {
  set channel_llx [expr {$group_west + $column * $column_pitch + $sram_width + $sram_halo}]
  set channel_urx [expr {$group_west + ($column + 1) * $column_pitch - ($column < $columns - 1 ? $sram_halo : 0.0)}]
  foreach mouth $mouths {
    set lly [expr {$mouth - $channel_mouth_depth}]
    set ury [expr {$mouth + $channel_mouth_depth}]
    create_blockage -region [list $channel_llx $lly $channel_urx $ury] -soft
  }
}

# ============================================================================
# Rows and taps
# ============================================================================

tapcell \
  -distance       $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master  $tap_master \
  -halo_width_x   $sram_halo \
  -halo_width_y   $sram_halo

# ============================================================================
# Pins
# ============================================================================

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
  }
  return [lsort -dictionary -unique $names]
}

set pixel_ports  [port_names {s_axis_*}]
set coef_ports   [port_names {coef_*}]
set ahb_ports    [port_names {hsel haddr* htrans* hwrite hsize* hwdata* hready hreadyout hresp hrdata*}]
set scan_ports   [port_names {core_rst_n scan_en scan_in* scan_out*}]
set fabric_ports [port_names {hresetn}]
foreach group {pixel_ports coef_ports ahb_ports scan_ports} {
  if {[llength [set $group]] == 0} {
    flow_fail "no ports found for $group"
  }
}

# Pixel stream on the west edge, in the band between the SRAM groups
set west_low  [expr {$south_edge + $sram_halo + $pin_corner_keepout}]
set west_high [expr {$north_edge - $sram_halo - $pin_corner_keepout}]
if {$sram_layout eq "row"} {
  set west_low  [expr {$core_lly + $pin_corner_keepout}]
  set west_high [expr {$core_ury - $pin_corner_keepout}]
}
set_io_pin_constraint -pin_names $pixel_ports -region left:$west_low-$west_high

# Coefficients on the east edge
set east_low  $pin_corner_keepout
set east_high [expr {$die_ury - $pin_corner_keepout}]
set_io_pin_constraint -pin_names $coef_ports -region right:$east_low-$east_high

# South edge east of the SRAM group, from west to east: the core clock under
# the middle of the correlation array, reset and scan, then the fabric clock,
# its reset and the bus
set array_east   [expr {$group_east + $array_east_share * ($core_urx - $group_east)}]
set core_clock_x [expr {($group_east + $array_east) / 2.0}]
set hclk_x       [expr {$core_llx + $fabric_pins_share * $core_width}]
if {$pin_order_def ne ""} {
  source flow/pin_order.tcl
  place_pins_in_order $pin_order_def
} elseif {$pin_source_def eq ""} {
  place_pin -pin_name core_clk -layer $pin_layer_vertical -location [list $core_clock_x 0] -force_to_die_boundary
  place_pin -pin_name hclk     -layer $pin_layer_vertical -location [list $hclk_x 0]       -force_to_die_boundary
  set_io_pin_constraint -pin_names $scan_ports   -region bottom:[expr {$core_clock_x + 1.0}]-[expr {$hclk_x - 3.0}]
  set_io_pin_constraint -pin_names $fabric_ports -region bottom:[expr {$hclk_x + 1.0}]-[expr {$hclk_x + 3.0}]
  set_io_pin_constraint -pin_names $ahb_ports    -region bottom:[expr {$hclk_x + 3.0}]-[expr {$die_urx - $pin_corner_keepout}]

  place_pins \
    -hor_layers       $pin_layer_horizontal \
    -ver_layers       $pin_layer_vertical \
    -corner_avoidance $pin_corner_keepout \
    -min_distance     2 -min_distance_in_tracks
} else {
  # A released abstract fixes every signal pin. Pin placement follows the
  # netlist, so the shapes are copied from that layout's DEF instead.
  set file [open $pin_source_def]
  set text [read $file]
  close $file
  if {![regexp {\nPINS [0-9]+ ;(.*?)\nEND PINS} $text -> pin_text]} {
    flow_fail "no PINS section in $pin_source_def"
  }
  set block [ord::get_db_block]
  set tech  [[ord::get_db] getTech]
  set copied 0
  set entries {}
  foreach line [split $pin_text \n] {
    if {[regexp {^\s*- } $line]} {
      lappend entries $line
    } elseif {[llength $entries] > 0} {
      lset entries end "[lindex $entries end] $line"
    }
  }
  foreach entry $entries {
    if {[string match "*SPECIAL*" $entry]} {
      continue
    }
    if {![regexp {^\s*- (\S+) .*\+ LAYER (\S+) \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \).*\+ (?:PLACED|FIXED) \( (-?[0-9]+) (-?[0-9]+) \) N ;} \
            $entry -> name layer_name x1 y1 x2 y2 x y]} {
      flow_fail "pin entry not read from $pin_source_def: [string range [string trim $entry] 0 80]"
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      flow_fail "pin $name of $pin_source_def is not a port of the netlist"
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer_name] \
      [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
    $bpin setPlacementStatus PLACED
    incr copied
  }
  set signal_ports 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      incr signal_ports
    }
  }
  if {$copied != $signal_ports} {
    flow_fail "$copied pins copied from $pin_source_def for $signal_ports signal ports"
  }
  puts "floorplan: $copied pins copied from $pin_source_def"
}

# ============================================================================
# Supplies, checks and checkpoint
# ============================================================================

add_global_connection -net $power_net  -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect

set_wire_values
check_stage none

set utilization [core_utilization]
puts [format "floorplan: utilization %.4f before the scan swap" $utilization]
report_stage 1_floorplan
write_db $build_dir/1_floorplan.odb
