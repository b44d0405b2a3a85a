# ----------------------------------------------------------------------------
# picture.tcl  Small picture of the placed layout
# ----------------------------------------------------------------------------

source flow/config.tcl

set def_file   [expr {[info exists ::env(DEF)] ? $::env(DEF) : "$build_dir/6_detail.def"}]
set image_file [expr {[info exists ::env(IMAGE)] ? $::env(IMAGE) : "$build_dir/layout_placed.png"}]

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

# Cells, macros and blockages only, since wires and the grid would hide the
# placement at this size. A routed layout gets its signal wires, without the
# supply grid.
set block [ord::get_db_block]
set die   [$block getDieArea]
set scale [expr {double([$die dx]) / [$block getDbUnitsPerMicron] / 800.0}]
if {[info exists ::env(WIRES)] && $::env(WIRES) eq "1"} {
  set layer_options {{Nets/Power false} {Nets/Ground false} {Layers/M8 false} {Layers/M9 false}}
} else {
  set layer_options {{Layers/* false} {Nets/* false}}
}
set options {}
foreach option $layer_options {
  lappend options -display_option $option
}
save_image -resolution $scale \
  {*}$options \
  -display_option {Instances/Physical/* false} \
  -display_option {{Misc/Scale bar} true} \
  $image_file
puts "picture: $image_file"
