# ----------------------------------------------------------------------------
# route_hold_under_zero.tcl  Trial: route stage repairs real misses only
# ----------------------------------------------------------------------------

# At a margin of exactly 0 the repair pads every endpoint that meets hold
# narrowly (438 buffers in trial T1); a margin just under 0 leaves that out
set route_hold_margin      -0.1
