# Road engine at the 137 MHz grade: the layout built at 6.25 ns, judged against the
# 137 MHz limits with the core clock at 7.30 ns. The rest is in road_engine_common.toml.
include = ["signoff/road_engine.limits.toml", "signoff/road_engine_common.toml"]
design = "designs/road_engine.json"

[[mode]]
name = "func"
sdc = ["constraints/road_engine_func.sdc"]
vars = { core_period_ns = "7.30" }

[[mode]]
name = "shift"
sdc = ["constraints/road_engine_shift.sdc"]
vars = { core_period_ns = "7.30" }
