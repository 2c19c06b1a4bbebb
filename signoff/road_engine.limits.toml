# Road engine partition: limits from the Leafhopper-ROIF specification.
# Four copies of this block sit under roif_top. Port budgets, crossings,
# utilization, skew and insertion delay are held in the project's own files.
kind = "block"
kit = "ihp-sg13g2"
cells = 32000                  # ceiling: twice the planned 16,000 cells per engine

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.30               # 137 MHz core clock
uncertainty_ns = [0.05, 0.22]  # hold, setup

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0               # 25 MHz scan shift
uncertainty_ns = [0.05, 0.22]

[limits]
ir_drop_pct = 1.5              # engine share of the 3% static drop budget

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Engine throughput: an RoI closes in its hit count plus a quarter of the road
# count, 64 + 96/4 = 88 cycles for a 64-hit RoI at 96 roads. The figure is the
# mean spacing of roi_credit pulses of 64-hit RoIs sent back to back with prompt
# credits and no contention, printed by the engine's bench as
# 'FIGURE occupancy_cycles'.
[[goal]]
figure = "bench_occupancy_cycles"
max = 88.0

# Outline fixed at RTL freeze: 1051.20 x 567.00 um, 52% utilization at synthesis
[[goal]]
figure = "die_area_um2"
max = 596100
