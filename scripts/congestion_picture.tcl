# ----------------------------------------------------------------------------
# congestion_picture.tcl  Routing congestion map of a placed layout
# ----------------------------------------------------------------------------

source flow/config.tcl

set def_file   $::env(DEF)
set image_file $::env(IMAGE)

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

# The placement's routing demand estimate (RUDY) over the cells, with wires
# and the grid left out
set block [ord::get_db_block]
set die   [$block getDieArea]
set scale [expr {double([$die dx]) / [$block getDbUnitsPerMicron] / 800.0}]
gui::set_heatmap RUDY ShowLegend 1
gui::set_heatmap RUDY rebuild
save_image -resolution $scale \
  -display_option {Layers/* false} \
  -display_option {Nets/* false} \
  -display_option {Instances/Physical/* false} \
  -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} \
  -display_option {{Misc/Scale bar} true} \
  $image_file
puts "picture: $image_file"
