{
 "top": "road_engine",
 "files": [
  "rtl/common/clock_gate.sv",
  "rtl/common/sram_256x64.sv",
  "rtl/engine/engine_best_four.sv",
  "rtl/engine/engine_fetch.sv",
  "rtl/engine/engine_histogram.sv",
  "rtl/engine/engine_lookup.sv",
  "rtl/engine/engine_packer.sv",
  "rtl/engine/engine_scorer.sv",
  "rtl/engine/engine_table_access.sv",
  "rtl/engine/engine_unpacker.sv",
  "rtl/engine/road_engine.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 6.25,
   "target_ns": 6.25
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "road_engine_tb",
  "files": [
   "tb/engine_tb.sv"
  ],
  "inc": [],
  "defines": [
   "SCAN_OUT_FREE"
  ],
  "data": [],
  "seconds": 20,
  "plusargs": [
   "+test=workload",
   "+test=table",
   "+test=latency",
   "+test=back_to_back",
   "+test=random +seed=1",
   "+test=random +seed=2",
   "+test=windows",
   "+test=resets"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "model/roif_model.py",
 "macros": [
  "RM_IHPSG13_1P_256x64_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": null,
  "sdc": [
   "constraints/road_engine_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_occupancy_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
