# The north-west engine's clock stub 1.0 ns slower, which moves its registers' edge past the
# hold window of the spine's paths into it
foreach pin [get_pins -of_objects [get_nets u_engine0/clk] -filter "direction == input"] {
  if {[string match u_engine0/* [get_full_name $pin]]} {
    foreach scene $corners {
      set_assigned_delay -net -scene $scene -from [get_pins clock_tap_engine0/X] -to $pin 1.0
    }
  }
}
