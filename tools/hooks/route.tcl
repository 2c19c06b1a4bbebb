# Routing steps that only the team's router has, as procedures for the route stages

# Keeps nets on a range of layers, such as the clock trunk on Metal5 and TopMetal1
proc keep_nets_on_layers {layers nets} {
  set_net_routing -layers $layers $nets
}

# One round of timing repair on extracted routes, with the incremental router
# By default its hold repair also pads ends that meet the hold margin narrowly: in release 1.1
# it found 9 ends under the margin and put in 812 buffers.
# -hold_missed_only leaves ends that meet the margin as they are.
# -all_gains keeps a round for any gain. Both levels take it, since the SRAMs' data pins stay
# over a load limit that no round can mend, and rounds that gained setup or hold were undone.
proc repair_on_extracted_routes {setup_margin hold_margin extraction limit_margin {all_gains 0}} {
  set options {}
  if {$all_gains} {
    lappend options -all_gains
  }
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -extract_args $extraction \
    -repair_args -skip_pin_swap -hold_args -hold_missed_only \
    -design_args [list -slew_margin $limit_margin -cap_margin $limit_margin] {*}$options
}
