# Road engine at the 160 MHz grade: the layout built at 6.25 ns, judged against the
# 160 MHz limits with the core clock at 6.25 ns. The rest is in road_engine_common.toml.
include = ["signoff/road_engine_160.limits.toml", "signoff/road_engine_common.toml"]
design = "designs/road_engine_160.json"

[[mode]]
name = "func"
sdc = ["constraints/road_engine_func.sdc"]
vars = { core_period_ns = "6.25" }

[[mode]]
name = "shift"
sdc = ["constraints/road_engine_shift.sdc"]
vars = { core_period_ns = "6.25" }
