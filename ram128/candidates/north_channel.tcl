# ----------------------------------------------------------------------------
# north_channel.tcl  Floorplan candidate B, north row behind a channel
# ----------------------------------------------------------------------------

set sram_row_edge          north
set sram_row_offset        8.0
