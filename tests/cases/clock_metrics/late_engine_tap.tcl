# The south-east engine's clock stub 0.3 ns slower, as a wire routed far off would make it
foreach pin [get_pins -of_objects [get_nets u_engine3/clk] -filter "direction == input"] {
  if {[string match u_engine3/* [get_full_name $pin]]} {
    foreach scene $corners {
      set_assigned_delay -net -scene $scene -from [get_pins clock_tap_engine3/X] -to $pin 0.3
    }
  }
}
