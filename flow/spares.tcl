# ----------------------------------------------------------------------------
# spares.tcl  Spare cell clusters for metal-only fixes
# ----------------------------------------------------------------------------

# ============================================================================
# Geometry
# ============================================================================

# SRAM boxes grown by their halos, in database units. A strip of less than
# 2 um between such a box and the core edge holds only taps and end caps, and
# no cluster fits there, so it is counted with the SRAM.
proc spare_sram_boxes {} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set strip [expr {2 * [$block getDbUnitsPerMicron]}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box  [$inst getBBox]
    set halo [$inst getHalo]
    set grow [expr {$halo eq "NULL" ? {0 0 0 0} : [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]}]
    set llx [expr {[$box xMin] - [lindex $grow 0]}]
    set lly [expr {[$box yMin] - [lindex $grow 1]}]
    set urx [expr {[$box xMax] + [lindex $grow 2]}]
    set ury [expr {[$box yMax] + [lindex $grow 3]}]
    if {$llx - [$core xMin] < $strip} { set llx [$core xMin] }
    if {$lly - [$core yMin] < $strip} { set lly [$core yMin] }
    if {[$core xMax] - $urx < $strip} { set urx [$core xMax] }
    if {[$core yMax] - $ury < $strip} { set ury [$core yMax] }
    lappend boxes [list $llx $lly $urx $ury]
  }
  return $boxes
}

proc spare_soft_boxes {} {
  set boxes {}
  foreach blockage [[ord::get_db_block] getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

# A point on a box edge is outside it, unless closed is set
proc spare_inside {x y boxes {closed 0}} {
  foreach box $boxes {
    lassign $box llx lly urx ury
    if {$closed ? ($x >= $llx && $x <= $urx && $y >= $lly && $y <= $ury) :
                  ($x > $llx && $x < $urx && $y > $lly && $y < $ury)} {
      return 1
    }
  }
  return 0
}

# Nearest point to (x, y) at which a cluster of half size (half_x, half_y)
# clears every box and stays in the core. For boxes on the axes that point
# lies where the grown box edges, the core edges or the point's own lines
# cross, so only those crossings are tried.
proc spare_free_point {x y boxes half_x half_y} {
  set core [[ord::get_db_block] getCoreArea]
  set grown {}
  set xs [list $x [expr {[$core xMin] + $half_x}] [expr {[$core xMax] - $half_x}]]
  set ys [list $y [expr {[$core yMin] + $half_y}] [expr {[$core yMax] - $half_y}]]
  foreach box $boxes {
    lassign $box llx lly urx ury
    lappend grown [list [expr {$llx - $half_x}] [expr {$lly - $half_y}] [expr {$urx + $half_x}] [expr {$ury + $half_y}]]
    lappend xs [expr {$llx - $half_x}] [expr {$urx + $half_x}]
    lappend ys [expr {$lly - $half_y}] [expr {$ury + $half_y}]
  }
  set best {}
  set best_distance Inf
  foreach cx $xs {
    if {$cx < [$core xMin] + $half_x || $cx > [$core xMax] - $half_x} {
      continue
    }
    foreach cy $ys {
      if {$cy < [$core yMin] + $half_y || $cy > [$core yMax] - $half_y} {
        continue
      }
      set distance [expr {hypot($cx - $x, $cy - $y)}]
      if {$distance < $best_distance && ![spare_inside $cx $cy $grown]} {
        set best [list $cx $cy]
        set best_distance $distance
      }
    }
  }
  if {$best eq {}} {
    flow_fail "no room for a spare cluster near ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) um"
  }
  return $best
}

# Points of the standard-cell area (the core outside the SRAMs and their
# halos) on a grid of the given step in um, the core edges included
proc spare_area_points {step} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set dbu   [$block getDbUnitsPerMicron]
  set srams [spare_sram_boxes]
  set columns [expr {int(ceil(double([$core dx]) / ($step * $dbu)))}]
  set rows    [expr {int(ceil(double([$core dy]) / ($step * $dbu)))}]
  set points {}
  for {set column 0} {$column <= $columns} {incr column} {
    set x [expr {[$core xMin] + double([$core dx]) * $column / $columns}]
    for {set row 0} {$row <= $rows} {incr row} {
      set y [expr {[$core yMin] + double([$core dy]) * $row / $rows}]
      if {![spare_inside $x $y $srams 1]} {
        lappend points $x $y
      }
    }
  }
  return $points
}

# Distance from each point to its nearest centre, as a flat list beside the
# points, updated in place for one more centre
proc spare_nearest {points nearest centre} {
  lassign $centre cx cy
  set result {}
  foreach {x y} $points distance $nearest {
    set to_centre [expr {hypot($x - $cx, $y - $cy)}]
    lappend result [expr {$to_centre < $distance ? $to_centre : $distance}]
  }
  return $result
}

# Worst distance of the points to their nearest centre: {distance x y}
proc spare_worst {points centres} {
  set nearest [lrepeat [expr {[llength $points] / 2}] Inf]
  foreach centre $centres {
    set nearest [spare_nearest $points $nearest $centre]
  }
  set worst {-1 0 0}
  foreach {x y} $points distance $nearest {
    if {$distance > [lindex $worst 0]} {
      set worst [list $distance $x $y]
    }
  }
  return $worst
}

# ============================================================================
# Clusters
# ============================================================================

# Clock pins of the registers, the spares left out, each with the centre of
# its register
proc spare_register_clocks {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match spare_* [$inst getName]] ||
        ![regexp {^(DFF|SDF|DLL|DHL)} [$master getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
        set box [$inst getBBox]
        lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
      }
    }
  }
  return $pins
}

proc spare_nearest_clock {x y clock_pins} {
  set best NULL
  set best_distance Inf
  foreach pin $clock_pins {
    lassign $pin px py iterm
    set distance [expr {hypot($px - $x, $py - $y)}]
    if {$distance < $best_distance} {
      set best $iterm
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# Clusters on a grid of tiles whose half diagonal is within reach of the
# distance goal. Tile centres that fall on an SRAM, its halo or a channel
# mouth go to the nearest free point, and clusters are then added at the
# worst point until every point of the standard-cell area is within reach.
proc insert_spares {} {
  global spare_max_distance spare_masters power_net ground_net
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set dbu   [$block getDbUnitsPerMicron]

  # Masters of one cluster
  set kinds {}
  set width 0
  set tie_master NULL
  foreach {kind name} $spare_masters {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      flow_fail "spare master $name not found"
    }
    if {$kind in $kinds} {
      flow_fail "spare kind $kind listed twice"
    }
    if {[string match TIE* $name]} {
      set tie_master $master
    }
    lappend kinds $kind
    set width [expr {$width + [$master getWidth]}]
  }
  if {$tie_master eq "NULL"} {
    flow_fail "spare_masters names no tie cell"
  }

  # The cells stand in two rows, so the block is about half the masters'
  # width wide
  set site       [[lindex [$block getRows] 0] getSite]
  set row_height [$site getHeight]
  set half_x [expr {$width / 4 + $dbu}]
  set half_y [expr {$row_height + $dbu / 2}]

  # Legalization moves the clusters a little, so the grid aims 1 um inside
  # the goal
  set reach [expr {($spare_max_distance - 1.0) * $dbu}]
  set columns [expr {int(ceil([$core dx] / ($reach * sqrt(2.0))))}]
  set rows    [expr {int(ceil([$core dy] / ($reach * sqrt(2.0))))}]
  while {hypot([$core dx] / (2.0 * $columns), [$core dy] / (2.0 * $rows)) > $reach} {
    if {[$core dx] / double($columns) >= [$core dy] / double($rows)} {
      incr columns
    } else {
      incr rows
    }
  }

  set srams   [spare_sram_boxes]
  set blocked [concat $srams [spare_soft_boxes]]
  set centres {}
  set moved 0
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {[$core xMin] + [$core dx] * (2 * $column + 1) / (2.0 * $columns)}]
      set y [expr {[$core yMin] + [$core dy] * (2 * $row + 1) / (2.0 * $rows)}]
      set point [spare_free_point $x $y $blocked $half_x $half_y]
      if {[lindex $point 0] != $x || [lindex $point 1] != $y} {
        incr moved
      }
      lappend centres $point
    }
  }

  # Two tile centres on one SRAM can land on the same free point
  set unique {}
  foreach centre $centres {
    set close 0
    foreach other $unique {
      if {hypot([lindex $centre 0] - [lindex $other 0], [lindex $centre 1] - [lindex $other 1]) < $reach / 2} {
        set close 1
      }
    }
    if {!$close} {
      lappend unique $centre
    }
  }
  set centres $unique

  set points [spare_area_points 1.0]
  set added 0
  while {1} {
    lassign [spare_worst $points $centres] worst x y
    if {$worst <= $reach} {
      break
    }
    set point [spare_free_point $x $y $blocked $half_x $half_y]
    if {$point in $centres || [incr added] > 100} {
      flow_fail [format "the point (%.2f, %.2f) um lies %.2f um from the nearest spare cluster, and no cluster fits nearer" \
        [expr {$x / $dbu}] [expr {$y / $dbu}] [expr {$worst / $dbu}]]
    }
    lappend centres $point
  }
  puts [format "spares: grid of %d x %d tiles, %d centres moved off SRAMs and channel mouths, %d clusters added, %d clusters, planned worst distance %.2f um" \
    $columns $rows $moved $added [llength $centres] [expr {$worst / $dbu}]]

  # Cells and ties
  # The spare flops stay clocked from the nearest register's clock net, so
  # that the tree builder takes them as sinks. They are not dont_touch yet,
  # since the builder must move their clock pins to its leaves.
  set vdd [$block findNet $power_net]
  set vss [$block findNet $ground_net]
  set clock_pins [spare_register_clocks]
  set digits [expr {[llength $centres] > 100 ? 3 : 2}]
  set cluster 0
  set cells 0
  foreach centre $centres {
    lassign $centre cx cy
    set prefix [format "spare_%0${digits}d" $cluster]
    set tie_net [odb::dbNet_create $block ${prefix}_low]
    set x_start [expr {int($cx - $width / 4)}]
    set x_row   [list $x_start $x_start]
    set index 0
    foreach {kind name} $spare_masters {
      set master [$db findMaster $name]
      set inst   [odb::dbInst_create $block $master ${prefix}_$kind]
      set row    [expr {$index % 2}]
      $inst setOrient R0
      $inst setLocation [lindex $x_row $row] [expr {int($cy) - $row_height + $row * $row_height}]
      $inst setPlacementStatus PLACED
      lset x_row $row [expr {[lindex $x_row $row] + [$master getWidth]}]
      incr index
      incr cells
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        switch -- [$mterm getSigType] {
          POWER  { $iterm connect $vdd }
          GROUND { $iterm connect $vss }
          CLOCK {
            lassign [spare_nearest_clock $cx $cy $clock_pins] clock_iterm
            if {$clock_iterm eq "NULL"} {
              flow_fail "no register clock found for ${prefix}_$kind"
            }
            $iterm connect [$clock_iterm getNet]
          }
          default {
            if {$master eq $tie_master && [$iterm isOutputSignal]} {
              $iterm connect $tie_net
            } elseif {[$iterm isInputSignal]} {
              $iterm connect $tie_net
            }
          }
        }
      }
      if {![string match SDF* $name] && ![string match DFF* $name]} {
        $inst setDoNotTouch 1
      }
    }
    $tie_net setDoNotTouch 1
    incr cluster
  }
  puts "spares: $cells cells in $cluster clusters placed, inputs tied low, outputs open"
}

# ============================================================================
# Fixing and record
# ============================================================================

# Spare instances by cluster: a dict of cluster index to instances
proc spare_clusters {} {
  set clusters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^spare_([0-9]+)_[a-z0-9]+$} [$inst getName] -> cluster]} {
      dict lappend clusters [scan $cluster %d] $inst
    }
  }
  return $clusters
}

proc spare_centre {insts} {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

# A cluster's place is the mean of its cells' centres. The distance goal is
# measured from there, on a 0.5 um grid of the standard-cell area.
proc fix_spares {} {
  global build_dir spare_max_distance
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set clusters [spare_clusters]
  if {[dict size $clusters] == 0} {
    flow_fail "no spare cells found"
  }

  # Orientations as DEF writes them
  set def_orient {R0 N R90 W R180 S R270 E MY FN MYR90 FE MX FS MXR90 FW}
  set lines {}
  set centres {}
  set cells 0
  foreach cluster [lsort -integer [dict keys $clusters]] {
    set insts [dict get $clusters $cluster]
    set by_name [dict create]
    foreach inst $insts {
      dict set by_name [$inst getName] $inst
    }
    foreach name [lsort [dict keys $by_name]] {
      set inst [dict get $by_name $name]
      $inst setPlacementStatus FIRM
      lassign [$inst getLocation] x y
      lappend lines [format "%-16s %-22s %8d %8d %-3s %3d" [$inst getName] [[$inst getMaster] getName] \
        $x $y [dict get $def_orient [$inst getOrient]] $cluster]
      incr cells
    }
    lappend centres [spare_centre $insts]
  }

  set placed [dict get [cell_counts] cells]
  lassign [spare_worst [spare_area_points 0.5] $centres] worst
  set worst [expr {$worst / $dbu}]
  set summary [format "summary clusters %d cells %d placed %d share %.2f%% worst_distance_um %.2f goal_um %.1f" \
    [dict size $clusters] $cells $placed [expr {100.0 * $cells / $placed}] $worst $spare_max_distance]

  file mkdir $build_dir/reports
  set file [open $build_dir/reports/6_spares.rpt w]
  puts $file "# Spare cells, fixed after the first legalization"
  puts $file "# Origins are in database units ($dbu per um)."
  puts $file [format "# %-14s %-22s %8s %8s %-3s %3s" instance master x y orient cluster]
  puts $file [join $lines \n]
  puts $file $summary
  close $file
  puts "spares: $summary"
  if {$worst > $spare_max_distance} {
    flow_fail [format "a point of the standard-cell area lies %.2f um from the nearest spare cluster" $worst]
  }
}

# ============================================================================
# Clocks behind the tree
# ============================================================================

# Clock gates between a net and its clock port, and the port
proc spare_clock_trace {net} {
  set gates {}
  for {set hops 0} {$hops < 64 && $net ne "NULL"} {incr hops} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $gates]
    }
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set base [master_base [[$inst getMaster] getName]]
    if {[string match ICG* $base]} {
      lappend gates [$inst getName]
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $base]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return [list "" $gates]
}

# Spare flops on free-running leaves (spare_free_running): for each entry
# {DOMAIN UNIT}, the spare flop nearest to an ungated register of the unit in
# that domain, with that register's clock pin and distance, as a dict by
# spare flop. A spare flop serves one entry at most.
proc spare_free_running_leaves {leaves} {
  global spare_free_running
  set block [ord::get_db_block]
  set chosen [dict create]
  if {[llength $spare_free_running] == 0} {
    return $chosen
  }

  set spare_flops {}
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      lappend spare_flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
    }
  }

  foreach entry $spare_free_running {
    lassign $entry domain unit
    set registers {}
    foreach pin $leaves {
      set iterm [lindex $pin 2]
      if {![string match "$unit.*" [[$iterm getInst] getName]]} {
        continue
      }
      lassign [spare_clock_trace [$iterm getNet]] port gates
      if {$port eq $domain && [llength $gates] == 0} {
        lappend registers $pin
      }
    }
    if {[llength $registers] == 0} {
      flow_fail "unit $unit has no ungated register on a leaf of $domain"
    }
    set best {}
    foreach flop $spare_flops {
      lassign $flop x y inst
      if {[dict exists $chosen [$inst getName]]} {
        continue
      }
      lassign [spare_nearest_clock $x $y $registers] iterm distance
      if {[llength $best] == 0 || $distance < [lindex $best 1]} {
        set best [list $iterm $distance $inst]
      }
    }
    if {[llength $best] == 0} {
      flow_fail "no spare flop is left for the free-running leaf of $unit on $domain"
    }
    lassign $best iterm distance inst
    dict set chosen [$inst getName] [list $iterm $distance]
    puts [format "spares: %s takes the free-running %s leaf of %s, %.2f um away" \
      [$inst getName] $domain [[$iterm getInst] getName] [expr {$distance / [$block getDbUnitsPerMicron]}]]
  }
  return $chosen
}

# Each spare flop takes the leaf net of the nearest register, a net of the
# built tree that clocks registers, and only then becomes dont_touch. Its
# data, scan input and scan enable stay on the cluster's tie net, so it
# stays off the scan chains.
proc connect_spare_clocks {{report_file ""}} {
  global build_dir
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  if {$report_file eq ""} {
    set report_file $build_dir/reports/7_spare_clocks.rpt
  }

  # Leaves: register clock nets driven by a cell of the tree
  set leaves {}
  foreach pin [spare_register_clocks] {
    set driver [driver_iterm [[lindex $pin 2] getNet]]
    if {$driver ne "NULL"} {
      lappend leaves $pin
    }
  }
  if {[llength $leaves] == 0} {
    flow_fail "no register clock net is driven by a cell of the tree"
  }

  set free_running [spare_free_running_leaves $leaves]

  set lines {}
  set flops 0
  set gated 0
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || ![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set clock_iterm NULL
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set clock_iterm $iterm
      }
    }
    set box [$inst getBBox]
    if {[dict exists $free_running [$inst getName]]} {
      lassign [dict get $free_running [$inst getName]] leaf_iterm distance
    } else {
      lassign [spare_nearest_clock [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}] $leaves] leaf_iterm distance
    }
    set leaf [$leaf_iterm getNet]
    if {[$clock_iterm getNet] ne $leaf} {
      if {[$clock_iterm getNet] ne "NULL"} {
        $clock_iterm disconnect
      }
      $clock_iterm connect $leaf
      incr moved
    }
    $inst setDoNotTouch 1

    lassign [spare_clock_trace $leaf] port gates
    if {$port eq ""} {
      flow_fail "leaf [$leaf getName] of [$inst getName] reaches no clock port"
    }
    if {[llength $gates] > 0} {
      incr gated
    }
    set driver [driver_iterm $leaf]
    lappend lines [format "%-16s %-8s %-44s %-40s %6.2f %s" [$inst getName] $port [$leaf getName] \
      [[$driver getInst] getName] [expr {$distance / $dbu}] \
      [expr {[llength $gates] == 0 ? "ungated" : "gated [lindex $gates 0]"}]]
    incr flops
  }
  if {$flops == 0} {
    flow_fail "no spare flop found"
  }

  set summary [format "summary spare_flops %d moved %d behind_clock_gate %d ungated %d" \
    $flops $moved $gated [expr {$flops - $gated}]]
  file mkdir [file dirname $report_file]
  set file [open $report_file w]
  puts $file "# Spare flop clocks, each from the leaf of its nearest register"
  puts $file "# Distance in um from the spare flop to the register whose leaf it takes"
  puts $file [format "# %-14s %-8s %-44s %-40s %6s %s" instance port leaf driver distance gating]
  puts $file [join $lines \n]
  puts $file $summary
  close $file
  puts "spares: $summary"
}
