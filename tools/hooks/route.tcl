# Routing steps that only the team's router has, as procedures for the route stages

# Keeps nets on a range of layers, such as the clock trunk on Metal5 and TopMetal1
proc keep_nets_on_layers {layers nets} {
  set_net_routing -layers $layers $nets
}

# One round of timing repair on extracted routes, with the incremental router
proc repair_on_extracted_routes {setup_margin hold_margin extraction limit_margin} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -extract_args $extraction \
    -repair_args -skip_pin_swap -design_args [list -slew_margin $limit_margin -cap_margin $limit_margin]
}
