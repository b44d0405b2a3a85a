# ----------------------------------------------------------------------------
# band_channel.tcl  Floorplan candidate C, the SRAM band behind a west channel
# ----------------------------------------------------------------------------

# Release 1.2's band moved 8 um off the west core edge, so that the pixel
# inputs reach the logic through a west channel as well as through the band
set sram_band_offset       8.0
set sram_band_width        83.0

# The reading places no spare cells
set spare_cells            0
