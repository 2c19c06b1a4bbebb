# ECO 3 on the top at the 160 MHz grade: release 1.7's layout with the metal-only change of 1.8,
# judged against the 160 MHz limits with the core clock at 6.25 ns. The rest is in roif_top_eco3_common.toml.
include = ["signoff/roif_top_160.limits.toml", "signoff/roif_top_eco3_common.toml"]
design = "designs/roif_top_160_eco3.json"

[[mode]]
name = "func"
sdc = ["constraints/roif_top_func.sdc"]
vars = { core_period_ns = "6.25" }

[[mode]]
name = "shift"
sdc = ["constraints/roif_top_shift.sdc"]
vars = { core_period_ns = "6.25" }

# The hardened engine, by the views that its layout writes, and its sign-off at this grade
[[macro]]
name = "road_engine"
lef = "build/road_engine/abstract/road_engine.lef"
gds = "build/road_engine/layout/road_engine.gds"
lib = { slow = "build/road_engine/abstract/road_engine_slow.lib", typical = "build/road_engine/abstract/road_engine_typ.lib", fast = "build/road_engine/abstract/road_engine_fast.lib" }
report = "build/signoff/road_engine_160/report.json"

# Power on the sustained workload at typical: release 1.4's 20.671 mW and 5% for the closure
# at 6.25 ns, scaled with the clock (Leafhopper-ROIF specification, Power)
[[goal]]
figure = "power_mw"
max = 25.4
