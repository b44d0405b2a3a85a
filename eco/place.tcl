# ----------------------------------------------------------------------------
# place.tcl  New cells legalized beside their connections
# ----------------------------------------------------------------------------

source flow/config.tcl
source flow/common.tcl
source eco/config.tcl

set_thread_count $thread_count
read_libraries
read_db $build_dir/1_patch.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set new_insts {}
set file [open $build_dir/eco_new_cells.txt]
foreach name [split [string trim [read $file]] \n] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    flow_fail "new cell $name not found"
  }
  lappend new_insts $inst
}
close $file

# ============================================================================
# Room among the fillers
# ============================================================================

# The released layout is filled, so fillers within a few sites and one row
# of each new cell make way for it
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set margin_x   [expr {int(3.0 * $dbu)}]
set fillers_removed 0
foreach inst $new_insts {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $margin_x}]
  set x1 [expr {[$box xMax] + $margin_x}]
  set y0 [expr {[$box yMin] - $row_height}]
  set y1 [expr {[$box yMax] + $row_height}]
  foreach other [$block getInsts] {
    if {![string match FILLER* [[$other getMaster] getName]]} {
      continue
    }
    set obox [$other getBBox]
    if {[$obox xMax] > $x0 && [$obox xMin] < $x1 && [$obox yMax] > $y0 && [$obox yMin] < $y1} {
      odb::dbInst_destroy $other
      incr fillers_removed
    }
  }
}
puts "eco: $fillers_removed fillers removed around [llength $new_insts] new cells"

# ============================================================================
# Legalization with the released cells locked
# ============================================================================

set start [dict create]
foreach inst $new_insts {
  dict set start $inst [$inst getLocation]
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $start $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement $eco_max_displacement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if {[catch {check_placement -verbose} message]} {
  flow_fail "placement is not legal after the ECO cells: $message"
}

set moves {}
set touched [dict create]
foreach inst $new_insts {
  lassign [dict get $start $inst] x0 y0
  lassign [$inst getLocation] x1 y1
  lappend moves [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}
puts [format "eco: new cells moved %.2f um on average, %.2f um at most, by legalization" \
  [expr {[tcl::mathop::+ {*}$moves] / [llength $moves]}] [tcl::mathfunc::max {*}$moves]]

set file [open $build_dir/eco_touched_place.txt w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file

write_db $build_dir/2_place.odb
