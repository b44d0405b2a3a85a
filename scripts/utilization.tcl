# ----------------------------------------------------------------------------
# utilization.tcl  Standard-cell utilization at start and end
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] check_common.tcl]

set netlist_file   [input_file NETLIST]
set floorplan_file [input_file FLOORPLAN]
set def_file       [input_file DEF]
set report_file    [output_file REPORT]
set top_module     [expr {[info exists ::env(TOP)] ? $::env(TOP) : "eqf_top"}]

# ============================================================================
# Helpers
# ============================================================================

# Each DEF goes into a database of its own, beside the linked netlist
proc load_def {file} {
  set db [odb::dbDatabase_create]
  foreach lef [kit_lefs] {
    if {[catch {odb::read_lef $db $lef} message]} {
      check_fail "reading $lef: $message"
    }
  }
  if {[catch {odb::read_def [$db getTech] $file} chip] || $chip eq "NULL"} {
    check_fail "reading $file failed"
  }
  set block [$chip getBlock]
  if {[llength [$block getInsts]] == 0} {
    check_fail "$file holds no instances"
  }
  return $block
}

proc box_area_um2 {block llx lly urx ury} {
  set dbu [$block getDbUnitsPerMicron]
  return [expr {double($urx - $llx) * ($ury - $lly) / $dbu / $dbu}]
}

# Cell areas of one block by class: standard cells, physical cells and macros
proc block_areas {block source} {
  set areas [dict create cells 0.0 physical 0.0 macros 0.0 count 0]
  set unknown {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [box_area_um2 $block 0 0 [$master getWidth] [$master getHeight]]
    # Filler only takes up the space left over
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    switch [cell_class $master] {
      macro    { dict set areas macros   [expr {[dict get $areas macros] + $area}] }
      physical { dict set areas physical [expr {[dict get $areas physical] + $area}] }
      unknown  { lappend unknown [$master getName] }
      default  {
        dict set areas cells [expr {[dict get $areas cells] + $area}]
        dict incr areas count
      }
    }
  }
  if {[llength $unknown] > 0} {
    check_fail "$source uses cells of no known class: [lrange [lsort -unique $unknown] 0 9]"
  }
  return $areas
}

# Core area and the part of it that macros and their halos take. Each macro
# box is widened by its halo and cut to the core; overlaps count once.
proc floorplan_areas {block source} {
  set core [$block getCoreArea]
  if {[$core dx] <= 0 || [$core dy] <= 0} {
    check_fail "$source has no core area (no rows)"
  }
  set boxes {}
  foreach inst [$block getInsts] {
    if {[cell_class [$inst getMaster]] ne "macro"} {
      continue
    }
    if {![$inst isPlaced]} {
      check_fail "macro [$inst getName] is not placed in $source"
    }
    set box  [$inst getBBox]
    set halo [$inst getHalo]
    set grow {0 0 0 0}
    if {$halo ne "NULL"} {
      set grow [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
    }
    set llx [expr {max([$box xMin] - [lindex $grow 0], [$core xMin])}]
    set lly [expr {max([$box yMin] - [lindex $grow 1], [$core yMin])}]
    set urx [expr {min([$box xMax] + [lindex $grow 2], [$core xMax])}]
    set ury [expr {min([$box yMax] + [lindex $grow 3], [$core yMax])}]
    if {$urx > $llx && $ury > $lly} {
      lappend boxes [list $llx $lly $urx $ury]
    }
  }

  # Union of the boxes on the grid of their edges
  set xs {}
  set ys {}
  foreach box $boxes {
    lappend xs [lindex $box 0] [lindex $box 2]
    lappend ys [lindex $box 1] [lindex $box 3]
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set blocked 0.0
  for {set i 0} {$i + 1 < [llength $xs]} {incr i} {
    for {set j 0} {$j + 1 < [llength $ys]} {incr j} {
      set x [lindex $xs $i]
      set y [lindex $ys $j]
      foreach box $boxes {
        if {$x >= [lindex $box 0] && $x < [lindex $box 2] && $y >= [lindex $box 1] && $y < [lindex $box 3]} {
          set blocked [expr {$blocked + [box_area_um2 $block $x $y [lindex $xs $i+1] [lindex $ys $j+1]]}]
          break
        }
      }
    }
  }
  set core_area [box_area_um2 $block [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  return [dict create core $core_area blocked $blocked macro_count [llength $boxes]]
}

# ============================================================================
# Start: synthesized netlist over the floorplan
# ============================================================================

# A LEF master without Liberty is expected here, since no timing is read
suppress_message ORD 2011

read_kit_lefs
if {[catch {read_verilog $netlist_file} message]} {
  check_fail "reading $netlist_file: $message"
}
if {[catch {link_design $top_module} message]} {
  check_fail "linking $top_module of $netlist_file: $message"
}
set start_cells [block_areas [ord::get_db_block] $netlist_file]

set floorplan_block [load_def $floorplan_file]
set start_plan      [floorplan_areas $floorplan_block $floorplan_file]
set start_taps      [dict get [block_areas $floorplan_block $floorplan_file] physical]

# ============================================================================
# End: placed or routed layout
# ============================================================================

set end_block [load_def $def_file]
set end_plan  [floorplan_areas $end_block $def_file]
set end_cells [block_areas $end_block $def_file]
set end_taps  [dict get $end_cells physical]

if {[dict get $start_plan macro_count] != [dict get $end_plan macro_count]} {
  check_fail "the floorplan has [dict get $start_plan macro_count] macros and the layout [dict get $end_plan macro_count]"
}

# ============================================================================
# Report
# ============================================================================

proc figures {cells taps plan} {
  set free [expr {[dict get $plan core] - [dict get $plan blocked]}]
  return [dict create \
    cells    [dict get $cells cells] \
    count    [dict get $cells count] \
    taps     $taps \
    macros   [dict get $cells macros] \
    core     [dict get $plan core] \
    blocked  [dict get $plan blocked] \
    free     $free \
    standard [expr {[dict get $cells cells] / $free}] \
    whole    [expr {([dict get $cells cells] + $taps + [dict get $cells macros]) / [dict get $plan core]}]]
}
set start [figures $start_cells $start_taps $start_plan]
set end   [figures $end_cells   $end_taps   $end_plan]

set rows {
  count    "standard cells"                          %d
  cells    "standard-cell area um2"                  %.1f
  taps     "tap and end cap area um2"                %.1f
  macros   "macro area um2"                          %.1f
  core     "core area um2"                           %.1f
  blocked  "macros with halos in the core um2"       %.1f
  free     "core less macros and halos um2"          %.1f
  standard "standard-cell utilization"               %.2f%%
  whole    "cells, taps and macros over the core"    %.2f%%
}

set lines {}
lappend lines "Utilization of $top_module"
lappend lines "start  $netlist_file over $floorplan_file"
lappend lines "end    $def_file"
lappend lines ""
lappend lines [format "%-40s %12s %12s" "" start end]
foreach {key label form} $rows {
  set values {}
  foreach figures [list $start $end] {
    set value [dict get $figures $key]
    if {[string match *%% $form]} {
      set value [expr {100.0 * $value}]
    }
    lappend values [format $form $value]
  }
  lappend lines [format "%-40s %12s %12s" $label {*}$values]
}

set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
exit 0
