# ----------------------------------------------------------------------------
# west_edge.tcl  Floorplan candidate A, SRAM row on the west edge
# ----------------------------------------------------------------------------

set sram_row_edge          north
set sram_row_offset        0.0
