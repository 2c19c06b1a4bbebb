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

# Outline fixed at RTL freeze: 1051.20 x 567.00 um, 52% utilization at synthesis
[[goal]]
figure = "die_area_um2"
max = 596100
