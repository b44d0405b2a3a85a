# ----------------------------------------------------------------------------
# band_west.tcl  Floorplan candidate A, release 1.2's SRAM band in the west
# ----------------------------------------------------------------------------

# Three columns of two SRAMs against the west core edge, one of each pair
# against the north edge and one against the south edge, as in release 1.2:
# the release's own settings, unchanged

# The reading places no spare cells
set spare_cells            0
