# ----------------------------------------------------------------------------
# south_channel.tcl  Floorplan candidate C, south row behind a channel
# ----------------------------------------------------------------------------

set sram_row_edge          south
set sram_row_offset        8.0
