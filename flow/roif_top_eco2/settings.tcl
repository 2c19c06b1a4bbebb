# ECO 2 settings, on top of the top's own

# Connections
# A literal whose driver stands farther than this from the changed net's driver is formed
# beside its registers and carried over by spare buffers.
set eco_local_radius 300.0
# Liberty's fanout limit, which holds on every net that the change joins
set eco_max_fanout 8

# Spare buffer chain
# Hops are counted along x plus y between pins. A hop costs its length and its square over
# eco_hop_scale, which stands for the wire's RC delay, so that the chain takes even steps.
set eco_max_hop 320.0
set eco_hop_scale 150.0

# Routing
set eco_route_threads 8
