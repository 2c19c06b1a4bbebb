# Wire estimates from the technology LEF
# Signals mostly run on Metal2 and Metal3, the clock on Metal4 and Metal5.
set_wire_rc -signal -layers {Metal2 Metal3}
set_wire_rc -clock -layers {Metal4 Metal5}
