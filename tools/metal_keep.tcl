# ----------------------------------------------------------------------------
# metal_keep.tcl  Router commands of the kept-wiring ECO route
# ----------------------------------------------------------------------------

# Layer range of one net, which both routers keep to
proc hold_net_layers {name layers} {
  set_net_routing -layers $layers $name
}

# Opens, dead ends, rings and metal joints of the routed nets
proc wiring_faults {} {
  return [check_wiring]
}
