# Leafhopper-ROIF top level, 160 MHz speed grade: the limits of the 137 MHz
# part with the core clock at 6.25 ns. The port budgets stay in ns, because
# the neighbours' wires and clock offsets across the die do not shrink with
# the period. The ring and scan shift stay at 25 MHz.
kind = "block"
kit = "ihp-sg13g2"
cells = 28000                  # ceiling: twice the planned 14,000 cells of the top's own logic

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.25               # 160 MHz core clock
uncertainty_ns = [0.05, 0.22]  # hold, setup

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 40.0               # 25 MHz register ring, asynchronous to clk
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0               # 25 MHz scan shift on both clocks
uncertainty_ns = [0.05, 0.22]

# RoI descriptors, north edge
[[timing.port]]
name = ["roi_in_*"]
modes = ["func"]
input_ns = [0.0, 4.75]
output_ns = [0.0, 4.75]
driver = "sg13g2_buf_4"
load_ff = 20

# Hit streams A and B, west edge
[[timing.port]]
name = ["hit_a_*", "hit_b_*"]
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 20

# RoI records, east edge
[[timing.port]]
name = ["rec_out_*"]
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 20

# Register ring, south edge, on ring_clk
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Clocks, resets and test ports in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Every port in scan shift, against the 25 MHz tester clock
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "sg13g2_buf_4"
load_ff = 20

[limits]
ir_drop_pct = 1.5              # top share of the 3% static drop budget

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# Throughput in cycles, as at 137 MHz: one 64-hit RoI every 20 cycles
[[goal]]
figure = "bench_roi_interval_cycles"
max = 20.0

# Outline of the 137 MHz part: 2352.00 x 1791.72 um
[[goal]]
figure = "die_area_um2"
max = 4214200
