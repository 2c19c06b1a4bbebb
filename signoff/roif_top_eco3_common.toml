# ECO 3 of release 1.8 on the routed top of release 1.7: what the sign-offs of both grades
# share. signoff/roif_top_eco3.toml judges it against the 137 MHz limits and
# signoff/roif_top_160_eco3.toml against the 160 MHz limits. The RTL, model and bench are
# release 1.6's with the patches of ECO 2 and ECO 3 from eco/, applied under build/eco3/src.

[files]
synth = "build/eco3/synth/roif_top.v"
def = "build/roif_top_eco3/layout/12_fill.def"
gds = "build/roif_top_eco3/layout/roif_top.gds"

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
inc = ["build/eco3/src/tb/roif_tb_harness.svh", "build/eco3/src/tb/roif_tb_scenarios.svh"]
files = [
  "rtl/common/clock_gate.sv", "rtl/common/reset_sync.sv", "rtl/common/sync_cell.sv",
  "rtl/common/sram_256x32.sv", "rtl/common/sram_256x64.sv", "rtl/common/sram_64x64.sv",
  "rtl/engine/engine_best_four.sv", "rtl/engine/engine_fetch.sv", "rtl/engine/engine_histogram.sv",
  "rtl/engine/engine_lookup.sv", "rtl/engine/engine_packer.sv", "rtl/engine/engine_scorer.sv",
  "rtl/engine/engine_table_access.sv", "rtl/engine/engine_unpacker.sv", "rtl/engine/road_engine.sv",
  "build/eco3/src/rtl/top/bank_arbiter.sv", "build/eco3/src/rtl/top/bank_fabric.sv", "build/eco3/src/rtl/top/crossing_reset.sv",
  "build/eco3/src/rtl/top/descriptor_queue.sv", "build/eco3/src/rtl/top/dispatch_control.sv", "build/eco3/src/rtl/top/dispatcher.sv",
  "build/eco3/src/rtl/top/event_counter.sv", "build/eco3/src/rtl/top/head_judge.sv", "build/eco3/src/rtl/top/hit_bank.sv",
  "build/eco3/src/rtl/top/hit_bank_sort.sv", "build/eco3/src/rtl/top/hit_event_control.sv", "build/eco3/src/rtl/top/hit_stream_buffer.sv",
  "build/eco3/src/rtl/top/hit_write_queue.sv", "build/eco3/src/rtl/top/hit_writer.sv", "build/eco3/src/rtl/top/mixed_clock_fifo.sv",
  "build/eco3/src/rtl/top/mixed_clock_fifo_cell.sv", "build/eco3/src/rtl/top/read_crossbar.sv", "build/eco3/src/rtl/top/record_merger.sv",
  "build/eco3/src/rtl/top/record_output.sv", "build/eco3/src/rtl/top/register_file.sv", "build/eco3/src/rtl/top/request_queue.sv",
  "build/eco3/src/rtl/top/reset_control.sv", "build/eco3/src/rtl/top/revision_bit.sv", "build/eco3/src/rtl/top/ring_frame_receiver.sv", "build/eco3/src/rtl/top/ring_node.sv",
  "build/eco3/src/rtl/top/ring_response_sender.sv", "build/eco3/src/rtl/top/roi_input.sv", "build/eco3/src/rtl/top/roif_top.sv",
  "build/eco3/src/tb/roif_tb_pkg.sv", "build/eco3/src/tb/roif_directed_tb.sv",
]
plusargs = ["+test=roads", "+test=assign", "+test=pressure", "+test=judge", "+test=ring_start"]

# The ECO against release 1.6's final top, the base layers that ECO 2 and ECO 3 keep
# No cell is added, removed, moved or resized: ECO 2 joined spare cells and a revision tie, and
# ECO 3 moves two pins of the engines' reset copy and two revision ties, with metal and vias
# below TopVia2. Fill stays as it is.
[frozen]
start = "build/roif_top/layout/12_fill.def"
keep = ["ports", "base_layers", "pins", "pin_order", "outline"]
layers = ["TopMetal2", "TopVia2"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
