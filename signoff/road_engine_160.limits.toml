# Road engine partition, 160 MHz speed grade: the limits of the 137 MHz part
# with the core clock at 6.25 ns. Four copies of this block sit under
# roif_top_160. Port budgets, crossings, utilization, skew and insertion delay
# are held in the project's own files.
kind = "block"
kit = "ihp-sg13g2"
cells = 32000                  # ceiling: twice the planned 16,000 cells per engine

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.25               # 160 MHz core clock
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

# Engine throughput in cycles, as at 137 MHz: 64 + 96/4 = 88 cycles for a
# 64-hit RoI at 96 roads, printed by the engine's bench as
# 'FIGURE occupancy_cycles'.
[[goal]]
figure = "bench_occupancy_cycles"
max = 88.0

# Outline of the 137 MHz part: 1051.20 x 567.00 um
[[goal]]
figure = "die_area_um2"
max = 596100
