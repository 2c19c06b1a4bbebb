{
 "top": "roif_top",
 "files": [
  "rtl/common/clock_gate.sv",
  "rtl/common/reset_sync.sv",
  "rtl/common/sync_cell.sv",
  "rtl/common/sram_256x32.sv",
  "rtl/common/sram_256x64.sv",
  "rtl/common/sram_64x64.sv",
  "rtl/engine/engine_best_four.sv",
  "rtl/engine/engine_fetch.sv",
  "rtl/engine/engine_histogram.sv",
  "rtl/engine/engine_lookup.sv",
  "rtl/engine/engine_packer.sv",
  "rtl/engine/engine_scorer.sv",
  "rtl/engine/engine_table_access.sv",
  "rtl/engine/engine_unpacker.sv",
  "rtl/engine/road_engine.sv",
  "rtl/top/bank_arbiter.sv",
  "rtl/top/bank_fabric.sv",
  "rtl/top/crossing_reset.sv",
  "rtl/top/descriptor_queue.sv",
  "rtl/top/dispatch_control.sv",
  "rtl/top/dispatcher.sv",
  "rtl/top/event_counter.sv",
  "rtl/top/head_judge.sv",
  "rtl/top/hit_bank.sv",
  "rtl/top/hit_bank_sort.sv",
  "rtl/top/hit_event_control.sv",
  "rtl/top/hit_stream_buffer.sv",
  "rtl/top/hit_write_queue.sv",
  "rtl/top/hit_writer.sv",
  "rtl/top/mixed_clock_fifo.sv",
  "rtl/top/mixed_clock_fifo_cell.sv",
  "rtl/top/read_crossbar.sv",
  "rtl/top/record_merger.sv",
  "rtl/top/record_output.sv",
  "rtl/top/register_file.sv",
  "rtl/top/request_queue.sv",
  "rtl/top/reset_control.sv",
  "rtl/top/revision_bit.sv",
  "rtl/top/ring_frame_receiver.sv",
  "rtl/top/ring_node.sv",
  "rtl/top/ring_response_sender.sv",
  "rtl/top/roi_input.sv",
  "rtl/top/roif_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 7.3,
   "target_ns": 7.3
  },
  {
   "port": "ring_clk",
   "period_ns": 40.0,
   "target_ns": 40.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "ring_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "roif_tb",
  "files": [
   "build/bench/tb/roif_tb_pkg.sv",
   "build/bench/tb/roif_tb.sv"
  ],
  "inc": [
   "build/bench/tb/roif_tb_harness.svh",
   "build/bench/tb/roif_tb_scenarios.svh"
  ],
  "data": [
   "tests/cases"
  ],
  "seconds": 25,
  "plusargs": [
   "+test=workload",
   "+test=fresh +seed=1",
   "+test=events",
   "+test=numbering",
   "+test=stall",
   "+test=ring",
   "+test=core_reset",
   "+test=ring_reset",
   "+test=vectors +cases=hand_small,clip_committed,road_window,numbering_position",
   "+test=fresh +seed=2",
   "+test=next_event",
   "+test=same_bank"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "model/roif_model.py",
 "macros": [
  "RM_IHPSG13_1P_256x32_c2_bm_bist",
  "RM_IHPSG13_1P_256x64_c2_bm_bist",
  "RM_IHPSG13_1P_64x64_c2_bm_bist",
  "road_engine"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": null,
  "sdc": [
   "constraints/roif_top_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_roi_interval_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
