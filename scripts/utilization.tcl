# ----------------------------------------------------------------------------
# utilization.tcl  Utilization at floorplan and end of flow
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] check_common.tcl]

set floorplan_file [input_file FLOORPLAN]
set def_file       [input_file DEF]
set report_file    [output_file REPORT]
set outline_file   [optional_file OUTLINE_DEF]

# Outline fixed by rows and sites, with its aspect and die area goal
proc optional_value {variable} {
  if {![info exists ::env($variable)]} {
    return ""
  }
  return [string trim $::env($variable)]
}

set outline_rows_sites [optional_value OUTLINE_ROWS_SITES]
set die_goal           [optional_value DIE_GOAL_UM2]
set outline_aspect     [optional_value OUTLINE_ASPECT]
set fixed_outline      [expr {$outline_rows_sites ne ""}]
if {$fixed_outline} {
  if {$outline_file ne ""} {
    check_fail "OUTLINE_DEF and OUTLINE_ROWS_SITES select different checks, set one of them"
  }
  if {![regexp {^([0-9]+)\s+([0-9]+)$} $outline_rows_sites -> outline_rows outline_sites]} {
    check_fail "OUTLINE_ROWS_SITES must be a row count and a site count, not '$outline_rows_sites'"
  }
  foreach {variable value} [list DIE_GOAL_UM2 $die_goal OUTLINE_ASPECT $outline_aspect] {
    if {![string is double -strict $value] || $value <= 0} {
      check_fail "$variable must be a positive number with OUTLINE_ROWS_SITES, not '$value'"
    }
  }
} elseif {$die_goal ne "" || $outline_aspect ne ""} {
  check_fail "DIE_GOAL_UM2 and OUTLINE_ASPECT are read only with OUTLINE_ROWS_SITES"
}

# Starting utilization of the specification
set target_utilization 0.56

# ============================================================================
# Helpers
# ============================================================================

# Each DEF goes into a database of its own
proc load_def {file} {
  global lef_dir
  set db [odb::dbDatabase_create]
  set lefs [kit_lefs]

  # A released outline may place SRAMs of another size than this layout
  set channel [open $file]
  set text [read $channel]
  close $channel
  foreach master [lsort -unique [regexp -all -inline {\mfakeram\w+} $text]] {
    set lef $lef_dir/$master.lef
    if {$lef ni $lefs} {
      lappend lefs $lef
    }
  }
  foreach lef $lefs {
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
# Start: floorplan after the scan swap
# ============================================================================

# Starting utilization is the area of every cell in the floorplan after the
# scan swap (scan flops, logic, tap and end cap cells, SRAMs) over the core
# area, which is how the floorplan sizes the core.
#
# The scan swap stage writes no DEF. The power grid stage after it adds
# shapes but no cell, so its DEF is taken, and it must show both the taps
# and the swap.
set start_block [load_def $floorplan_file]
set plain_flops 0
set scan_flops  0
foreach inst [$start_block getInsts] {
  set master [$inst getMaster]
  if {[string match SDF* [$master getName]]} {
    incr scan_flops
  } elseif {[string match DFF* [$master getName]] &&
            [$master findMTerm RESETN] eq "NULL" && [$master findMTerm SETN] eq "NULL"} {
    incr plain_flops
  }
}
if {$scan_flops == 0 || $plain_flops > 0} {
  check_fail "$floorplan_file is not past the scan swap ($scan_flops scan flops, $plain_flops plain flops)"
}
set start_cells [block_areas $start_block $floorplan_file]
set start_plan  [floorplan_areas $start_block $floorplan_file]
set start_taps  [dict get $start_cells physical]
if {$start_taps <= 0.0} {
  check_fail "$floorplan_file holds no tap cells"
}

# Tolerance from the rounding of the outline
# The floorplan rounds the core height to whole rows, up to half a row, and
# the width that follows from it by the aspect to whole sites, up to half a
# site more. The height error thus counts twice in the area.
set core_rows [$start_block getRows]
if {[llength $core_rows] == 0} {
  check_fail "$floorplan_file has no rows"
}
set site        [[lindex $core_rows 0] getSite]
set dbu         [$start_block getDbUnitsPerMicron]
set core        [$start_block getCoreArea]
set row_height  [expr {double([$site getHeight]) / $dbu}]
set site_width  [expr {double([$site getWidth]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set core_width  [expr {double([$core dx]) / $dbu}]
set tolerance   [expr {$target_utilization * ($row_height / $core_height + $site_width / (2.0 * $core_width))}]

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

set start_figure [dict get $start whole]
set verdict [expr {abs($start_figure - $target_utilization) <= $tolerance ? "PASS" : "FAIL"}]

# A layout on a released outline is not sized from its own netlist. Its core
# and die must be those of the released DEF instead, and the starting
# utilization is reported only.
set outline_line ""
if {$outline_file ne ""} {
  set outline_block [load_def $outline_file]
  set same 1
  foreach method {getCoreArea getDieArea} {
    set ours   [$start_block $method]
    set theirs [$outline_block $method]
    foreach edge {xMin yMin xMax yMax} {
      if {[$ours $edge] != [$theirs $edge]} {
        set same 0
      }
    }
  }
  set verdict [expr {$same ? "PASS" : "FAIL"}]
  set outline_line [format "outline %s the core and die of %s" \
    [expr {$same ? "equals" : "differs from"}] $outline_file]
}

# A layout on an outline fixed by rows and sites is held to those rows and
# sites, to the aspect and to the die area goal. Its starting utilization
# follows from the netlist and is reported only.
if {$fixed_outline} {
  set site_dbu    [$site getWidth]
  set row_dbu     [$site getHeight]
  set row_ys      {}
  foreach row $core_rows {
    lappend row_ys [lindex [$row getOrigin] 1]
  }
  set found_rows  [llength [lsort -integer -unique $row_ys]]
  set found_sites [format %.2f [expr {double([$core dx]) / $site_dbu}]]
  if {[$core dx] % $site_dbu == 0} {
    set found_sites [expr {[$core dx] / $site_dbu}]
  }
  set rows_kept   [expr {$found_rows == $outline_rows && [$core dy] == $outline_rows * $row_dbu &&
                         [$core dx] == $outline_sites * $site_dbu}]

  # The rows round the height and the sites the width, so the core may miss
  # the aspect by one row and one site:
  # |width - aspect * height| <= site width + aspect * row height
  set aspect_error [expr {abs($core_width - $outline_aspect * $core_height)}]
  set aspect_limit [expr {$site_width + $outline_aspect * $row_height}]
  set aspect_kept  [expr {$aspect_error <= $aspect_limit + 1e-6}]

  set die         [$start_block getDieArea]
  set die_width   [expr {double([$die dx]) / $dbu}]
  set die_height  [expr {double([$die dy]) / $dbu}]
  set die_area    [expr {$die_width * $die_height}]
  set die_kept    [expr {$die_area <= $die_goal}]

  set misses {}
  if {!$rows_kept} {
    lappend misses [format "core of %d rows and %s sites, not %d and %d" \
      $found_rows $found_sites $outline_rows $outline_sites]
  }
  if {!$aspect_kept} {
    lappend misses [format "core width off %.2f x height by %.3f um, more than %.3f um" \
      $outline_aspect $aspect_error $aspect_limit]
  }
  if {!$die_kept} {
    lappend misses [format "die %.1f um2 over the %.1f um2 goal" $die_area $die_goal]
  }
  set verdict [expr {[llength $misses] == 0 ? "PASS" : "FAIL"}]
}

set lines {}
lappend lines "Utilization of [$start_block getName]"
lappend lines "start  $floorplan_file"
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
lappend lines ""
lappend lines [format "core %.3f x %.3f um, row %.3f um, site %.3f um" $core_width $core_height $row_height $site_width]
if {$fixed_outline} {
  lappend lines [format "core %d rows x %s sites, set %d x %d" $found_rows $found_sites $outline_rows $outline_sites]
  lappend lines [format "aspect: width %.3f um against %.2f x height %.3f um, off by %.3f um (up to %.3f um)" \
    $core_width $outline_aspect $core_height $aspect_error $aspect_limit]
  lappend lines [format "die %.3f x %.3f um, %.1f um2 (goal %.1f um2)" $die_width $die_height $die_area $die_goal]
  lappend lines [format "utilization: %s, %s; start %.2f%% on that outline (reported only)" $verdict \
    [expr {$verdict eq "PASS" ? "outline of $outline_rows rows x $outline_sites sites kept" : [join $misses "; "]}] \
    [expr {100.0 * $start_figure}]]
} elseif {$outline_file eq ""} {
  lappend lines [format "utilization: %s, start %.2f%% against %.2f%% +- %.2f%%" $verdict \
    [expr {100.0 * $start_figure}] [expr {100.0 * $target_utilization}] [expr {100.0 * $tolerance}]]
} else {
  lappend lines $outline_line
  lappend lines [format "utilization: %s, %s; start %.2f%% on that outline (sized at %.2f%%)" $verdict \
    [expr {$same ? "released outline kept" : "released outline not kept"}] \
    [expr {100.0 * $start_figure}] [expr {100.0 * $target_utilization}]]
}

set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
