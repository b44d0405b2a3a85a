# ----------------------------------------------------------------------------
# sram_clock_advance_2.tcl  Trial: SRAM clocks 2 tree level(s) early
# ----------------------------------------------------------------------------

set route_hold_margin      -0.1
set sram_clock_advance     2
