# Top level: what the sign-offs of both speed grades share. One layout serves both grades;
# signoff/roif_top.toml judges it against the 137 MHz limits and signoff/roif_top_160.toml
# against the 160 MHz limits, each with its own design file, core period and engine run.

[files]
synth = "build/roif_top/synth/roif_top.v"
def = "build/roif_top/layout/12_fill.def"
gds = "build/roif_top/layout/roif_top.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Scan
# The layout swaps every flop for its scan twin and stitches the top's chains 16 to 20 from
# scan_in to scan_out, which the RTL leaves unread and tied low; the engines' chains 0 to 15
# run through their own scan ports.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout; functional mode holds scan_en low"

# Clock crossings between clk and ring_clk (Leafhopper-ROIF specification, Clocks, resets and
# modes)
# Each FIFO cell's phase bit and each handshake bit of the crossing reset is taken into the
# other domain by a sync_cell of three stages. A FIFO word is written before its phase flips
# and is read only after the flipped phase has passed the reader's synchroniser, and it stays
# unchanged until the reader's phase comes back through the writer's synchroniser.
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_command_fifo.g_cell[*].u_cell.get_phase", "u_ring.u_command_fifo.g_cell[*].u_cell.put_phase",
        "u_ring.u_response_fifo.g_cell[*].u_cell.get_phase", "u_ring.u_response_fifo.g_cell[*].u_cell.put_phase",
        "u_ring.u_crossing_reset.core_request", "u_ring.u_crossing_reset.core_acknowledge",
        "u_ring.u_crossing_reset.ring_request", "u_ring.u_crossing_reset.ring_acknowledge"]
stages = 3
reason = "FIFO cell phases and the crossing reset's request and acknowledge, each one bit into a three-stage sync_cell"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_command_fifo.g_cell[*].u_cell.word"]
to = ["u_ring.u_register_file.address", "u_ring.u_register_file.data", "u_ring.u_register_file.write"]
reason = "a command word is read by the core only after its cell's put phase has passed the core-side synchroniser, and it is held until the get phase returns"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_response_fifo.g_cell[*].u_cell.word"]
to = ["u_ring.u_sender.shift"]
reason = "a response word is loaded by the ring side only after its cell's put phase has passed the ring-side synchroniser, and it is held until the get phase returns"

# The directed bench (tests/README.rst, Directed and engine benches) counts for the mutant
# and coverage checks.
[[extra_bench]]
top = "roif_directed_tb"
inc = ["build/bench/tb/roif_tb_harness.svh", "build/bench/tb/roif_tb_scenarios.svh"]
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
  "rtl/top/reset_control.sv", "rtl/top/revision_bit.sv", "rtl/top/ring_frame_receiver.sv", "rtl/top/ring_node.sv",
  "rtl/top/ring_response_sender.sv", "rtl/top/roi_input.sv", "rtl/top/roif_top.sv",
  "build/bench/tb/roif_tb_pkg.sv", "build/bench/tb/roif_directed_tb.sv",
]
plusargs = ["+test=roads", "+test=assign", "+test=pressure", "+test=judge", "+test=ring_start"]
