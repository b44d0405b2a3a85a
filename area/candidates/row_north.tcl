# ----------------------------------------------------------------------------
# row_north.tcl  Floorplan candidate B, six SRAMs in a row on the north edge
# ----------------------------------------------------------------------------

# Six SRAMs side by side against the north edge, each with its 8 um channel
# to the east, over 148.3 um of the 151.956 um core; the logic fills the
# 65 um below them
set sram_layout            row
set sram_count             6
set sram_row_edge          north
set sram_row_offset        1.5
set sram_band_width        151.0

# The reading places no spare cells
set spare_cells            0
