# ECO 1 settings, on top of the top's own

# Patch
set eco_prefix eco1_
set scan_twin {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# Clock
# A new clock gate takes the tree of an existing gate of the same kind behind it, buffer for
# buffer, so that its registers arrive with their neighbours. Pairs of new gate and model gate.
set eco_gate_models {
  u_ring.u_register_file.u_clipped_records.u_count_gate.u_cell
  u_ring.u_register_file.u_records.u_count_gate.u_cell
}
# Balance buffers of the model's chain left out of the copy, for each new gate
# The new counter lies some 200 um south of the RECORDS counter, among the cells it reads and
# feeds, and its gate is further from the gates' clock leaves. With the whole chain copied its
# registers came 0.19 ns after the model's at slow; a balance buffer takes about 0.09 ns.
set eco_gate_trim {
  u_ring.u_register_file.u_clipped_records.u_count_gate.u_cell 2
}
# Liberty's fanout limit, which holds on every net the patch joins
set eco_max_fanout 8

# Scan
# New flops join the core clock's chains, never chain 20 of ring_clk.
set eco_scan_chains {16 17 18 19}

# Routing
set eco_route_threads 8
