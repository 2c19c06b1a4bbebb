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

# The directed bench (tests/README.rst, Directed and engine benches) counts for the mutant
# and coverage checks.
[[extra_bench]]
top = "roif_directed_tb"
files = [
  "rtl/common/clock_gate.sv", "rtl/common/reset_sync.sv", "rtl/common/sync_cell.sv",
  "rtl/common/sram_256x32.sv", "rtl/common/sram_256x64.sv", "rtl/common/sram_64x64.sv",
  "rtl/engine/engine_best_four.sv", "rtl/engine/engine_fetch.sv", "rtl/engine/engine_histogram.sv",
  "rtl/engine/engine_lookup.sv", "rtl/engine/engine_packer.sv", "rtl/engine/engine_scorer.sv",
  "rtl/engine/engine_table_access.sv", "rtl/engine/engine_unpacker.sv", "rtl/engine/road_engine.sv",
  "rtl/top/bank_arbiter.sv", "rtl/top/bank_fabric.sv", "rtl/top/crossing_reset.sv",
  "rtl/top/descriptor_queue.sv", "rtl/top/dispatch_control.sv", "rtl/top/dispatcher.sv",
  "rtl/top/event_counter.sv", "rtl/top/head_judge.sv", "rtl/top/hit_bank.sv",
  "rtl/top/hit_bank_sort.sv", "rtl/top/hit_event_control.sv", "rtl/top/hit_stream_buffer.sv",
  "rtl/top/hit_write_queue.sv", "rtl/top/hit_writer.sv", "rtl/top/mixed_clock_fifo.sv",
  "rtl/top/mixed_clock_fifo_cell.sv", "rtl/top/read_crossbar.sv", "rtl/top/record_merger.sv",
  "rtl/top/record_output.sv", "rtl/top/register_file.sv", "rtl/top/request_queue.sv",
  "rtl/top/reset_control.sv", "rtl/top/ring_frame_receiver.sv", "rtl/top/ring_node.sv",
  "rtl/top/ring_response_sender.sv", "rtl/top/roi_input.sv", "rtl/top/roif_top.sv",
  "tb/roif_tb_pkg.sv", "tb/roif_directed_tb.sv",
]
plusargs = ["+test=roads", "+test=assign", "+test=pressure", "+test=judge", "+test=ring_start"]
