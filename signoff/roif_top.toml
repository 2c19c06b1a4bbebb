include = "signoff/roif_top.limits.toml"
design = "designs/roif_top.json"

[files]
synth = "build/roif_top/synth/roif_top.v"
def = "build/roif_top/layout/12_fill.def"
gds = "build/roif_top/layout/roif_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/roif_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/roif_top_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# The hardened engine, by the views that its layout writes
[[macro]]
name = "road_engine"
lef = "build/road_engine/abstract/road_engine.lef"
gds = "build/road_engine/layout/road_engine.gds"
lib = { slow = "build/road_engine/abstract/road_engine_slow.lib", typical = "build/road_engine/abstract/road_engine_typ.lib", fast = "build/road_engine/abstract/road_engine_fast.lib" }
