# ----------------------------------------------------------------------------
# place.tcl  Port buffers and timing-driven global placement
# ----------------------------------------------------------------------------

source flow/config.tcl
source flow/common.tcl

open_stage $build_dir/3_pdn.odb

# Port buffers
# Each port gets a buffer of its own ahead of placement, so the placer puts
# it beside its pin and repair never loads a port with a long net.
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# Port registers
# The listed ports' first registers are placed on free sites beside their
# pins and set FIRM, so that global placement builds the logic around them
# and no later legalization moves them off. Each cell takes the free site
# nearest its pin.
if {[llength $port_register_ports] > 0} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]

  proc is_sequential {inst} {
    return [regexp {^(SDF|DFF|DLL|DHL|ASYNC|ICG)} [master_base [[$inst getMaster] getName]]]
  }

  proc is_buffer {inst} {
    return [regexp {^(BUF|HB|INV)} [master_base [[$inst getMaster] getName]]]
  }

  # Sequential cells that a net reaches through logic, up to a depth
  proc loads_through_logic {net depth} {
    set found {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      if {[is_sequential $inst]} {
        lappend found $inst
      } elseif {$depth > 0} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend found {*}[loads_through_logic [$out getNet] [expr {$depth - 1}]]
          }
        }
      }
    }
    return [lsort -unique $found]
  }

  # The register behind an output through buffers and inverters, else the
  # port's own driver
  proc output_register {net} {
    set driver [driver_iterm $net]
    set first  [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
    for {set hops 0} {$hops < 8 && $driver ne "NULL"} {incr hops} {
      set inst [$driver getInst]
      if {[is_sequential $inst]} {
        return $inst
      }
      if {![is_buffer $inst]} {
        break
      }
      set driver [driver_iterm [[$inst findITerm A] getNet]]
    }
    return $first
  }

  # Cells of each listed port with the pin's centre
  set targets {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set listed 0
    foreach pattern $port_register_ports {
      if {[string match $pattern $name]} {
        set listed 1
      }
    }
    if {!$listed} {
      continue
    }
    set box [$bterm getBBox]
    set pin [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[$bterm getIoType] eq "INPUT"} {
      set cells [loads_through_logic [$bterm getNet] 16]
    } else {
      set cells [output_register [$bterm getNet]]
    }
    if {[llength $cells] == 0 || $cells eq "NULL"} {
      flow_fail "port $name reaches no register or driver"
    }
    foreach inst $cells {
      lappend targets [list $inst $name {*}$pin]
    }
  }

  # Occupied sites by row, from the cells already placed
  set rows [$block getRows]
  set occupied [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    set box [$inst getBBox]
    foreach row $rows {
      set row_box [$row getBBox]
      if {[$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]} {
        dict lappend occupied [$row getName] [list [$box xMin] [$box xMax]]
      }
    }
  }

  proc site_free {occupied row x width} {
    if {![dict exists $occupied [$row getName]]} {
      return 1
    }
    foreach span [dict get $occupied [$row getName]] {
      if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
        return 0
      }
    }
    return 1
  }

  # Nearest free site to the point just inside the core edge beside the pin
  set placed_count 0
  set worst 0.0
  foreach target [lsort -real -index 3 $targets] {
    lassign $target inst port pin_x pin_y
    if {[$inst getPlacementStatus] eq "FIRM"} {
      continue
    }
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set best {}
    foreach row $rows {
      set row_box [$row getBBox]
      set y_distance [expr {abs(([$row_box yMin] + [$row_box yMax]) / 2 - $pin_y)}]
      if {$y_distance > $port_register_reach * $dbu} {
        continue
      }
      if {[llength $best] > 0 && $y_distance >= [lindex $best 0]} {
        continue
      }
      set step [[$row getSite] getWidth]
      set origin [lindex [$row getOrigin] 0]
      set reach [expr {$port_register_reach * $dbu - $y_distance}]
      set first [expr {max(0, int(($pin_x - $width / 2 - $reach - $origin) / $step))}]
      set last  [expr {min([$row getSiteCount] - 1, int(($pin_x - $width / 2 + $reach - $origin) / $step) + 1)}]
      for {set index $first} {$index <= $last} {incr index} {
        set x [expr {$origin + $index * $step}]
        set distance [expr {abs($x + $width / 2 - $pin_x) + $y_distance}]
        if {$distance > $port_register_reach * $dbu} {
          continue
        }
        if {[llength $best] > 0 && $distance >= [lindex $best 0]} {
          continue
        }
        if {[site_free $occupied $row $x $width]} {
          set best [list $distance $row $x]
        }
      }
    }
    if {[llength $best] == 0} {
      flow_fail [format "no free site within %.1f um of port %s for %s" $port_register_reach $port [$inst getName]]
    }
    lassign $best distance row x
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    dict lappend occupied [$row getName] [list $x [expr {$x + $width}]]
    set worst [expr {max($worst, $distance / double($dbu))}]
    incr placed_count
  }
  puts [format "place: %d port registers placed beside their pins, worst %.2f um" $placed_count $worst]
}

# Global placement
global_placement \
  -timing_driven \
  -density     $place_density \
  -random_seed $place_seed

estimate_parasitics -placement

# ============================================================================
# Checks, reports and checkpoint
# ============================================================================

check_stage shapes 1
report_paths 4_place
report_stage 4_place
write_db      $build_dir/4_place.odb
write_def     $build_dir/4_place.def
write_verilog $build_dir/4_place.v
