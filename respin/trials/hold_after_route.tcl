# ----------------------------------------------------------------------------
# hold_after_route.tcl  Trial: hold repaired once, behind the route
# ----------------------------------------------------------------------------

# The hold stage and the route stage leave hold alone, and the ECO stage
# repairs it to its margin on the extracted parasitics
set hold_margin            -1000
set route_hold_margin      -1000
