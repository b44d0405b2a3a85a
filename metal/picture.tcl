# ----------------------------------------------------------------------------
# picture.tcl  Routed picture with the ECO's cells and nets marked
# ----------------------------------------------------------------------------

source flow/config.tcl

set def_file   $::env(DEF)
set image_file $::env(IMAGE)
set zoom_file  $::env(ZOOM_IMAGE)
set nets_file  $::env(TOUCHED)
set cells      $::env(CELLS)
set whole_resolution 0.2
set zoom_resolution  0.025

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
if {![file exists $def_file]} {
  puts "FLOW-FAIL: $def_file not found"
  exit 1
}
read_def $def_file
set block [ord::get_db_block]

# ============================================================================
# Marked objects
# ============================================================================

set file [open $nets_file]
set names [regexp -all -inline {\S+} [read $file]]
close $file
set units [$block getDbUnitsPerMicron]
set box ""
foreach name [concat $names $cells] {
  set object [$block findNet $name]
  if {$object ne "NULL"} {
    set bbox [$object getTermBBox]
  } elseif {[set object [$block findInst $name]] ne "NULL"} {
    set bbox [$object getBBox]
  } else {
    puts "FLOW-FAIL: $name is neither a net nor an instance of $def_file"
    exit 1
  }
  set rect [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
  if {$box eq ""} {
    set box $rect
  }
  set box [list [expr {min([lindex $box 0], [lindex $rect 0])}] [expr {min([lindex $box 1], [lindex $rect 1])}] \
                [expr {max([lindex $box 2], [lindex $rect 2])}] [expr {max([lindex $box 3], [lindex $rect 3])}]]
}

# ============================================================================
# Whole block
# ============================================================================

# The image spans the die exactly, so that the region can be marked on it
set options {}
foreach option {{Nets/Power false} {Nets/Ground false} {Layers/M8 false} {Layers/M9 false}
                {Instances/Physical/* false}} {
  lappend options -display_option $option
}
set die [$block getDieArea]
set die_area [list 0 0 [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}]]
save_image -area $die_area -resolution $whole_resolution {*}$options $image_file

# ============================================================================
# Region of the ECO, its nets alone
# ============================================================================

# The session is not saved, so every other signal net loses its wires here
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [lsearch -exact $names [$net getName]] >= 0} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
lassign $box x1 y1 x2 y2
set area [list [expr {$x1 / double($units) - 3}] [expr {$y1 / double($units) - 3}] \
               [expr {$x2 / double($units) + 3}] [expr {$y2 / double($units) + 3}]]
lappend options -display_option {Instances/StdCells/* false}
save_image -area $area -resolution $zoom_resolution {*}$options $zoom_file
puts "picture: region [join $area { }] um"
foreach name $cells {
  set bbox [[$block findInst $name] getBBox]
  puts [format "picture: cell %s %.3f %.3f %.3f %.3f" $name [expr {[$bbox xMin] / double($units)}] \
    [expr {[$bbox yMin] / double($units)}] [expr {[$bbox xMax] / double($units)}] [expr {[$bbox yMax] / double($units)}]]
}
puts [format "picture: die %.3f %.3f" [lindex $die_area 2] [lindex $die_area 3]]
