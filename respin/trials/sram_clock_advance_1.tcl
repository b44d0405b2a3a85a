# ----------------------------------------------------------------------------
# sram_clock_advance_1.tcl  Trial: SRAM clocks 1 tree level(s) early
# ----------------------------------------------------------------------------

set route_hold_margin      -0.1
set sram_clock_advance     1
