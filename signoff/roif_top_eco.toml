include = "signoff/roif_top.limits.toml"
# ECO 1 of release 1.4: the counter of clipped records on the routed top of release 1.3. The
# RTL, model and bench are release 1.3's with the patches of eco/, applied under build/eco/src.
design = "designs/roif_top_eco.json"

[files]
synth = "build/eco/synth/roif_top.v"
def = "build/roif_top_eco/layout/12_fill.def"
gds = "build/roif_top_eco/layout/roif_top.gds"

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
inc = ["build/eco/src/tb/roif_tb_harness.svh", "build/eco/src/tb/roif_tb_scenarios.svh"]
files = [
  "rtl/common/clock_gate.sv", "rtl/common/reset_sync.sv", "rtl/common/sync_cell.sv",
  "rtl/common/sram_256x32.sv", "rtl/common/sram_256x64.sv", "rtl/common/sram_64x64.sv",
  "rtl/engine/engine_best_four.sv", "rtl/engine/engine_fetch.sv", "rtl/engine/engine_histogram.sv",
  "rtl/engine/engine_lookup.sv", "rtl/engine/engine_packer.sv", "rtl/engine/engine_scorer.sv",
  "rtl/engine/engine_table_access.sv", "rtl/engine/engine_unpacker.sv", "rtl/engine/road_engine.sv",
  "build/eco/src/rtl/top/bank_arbiter.sv", "build/eco/src/rtl/top/bank_fabric.sv", "build/eco/src/rtl/top/crossing_reset.sv",
  "build/eco/src/rtl/top/descriptor_queue.sv", "build/eco/src/rtl/top/dispatch_control.sv", "build/eco/src/rtl/top/dispatcher.sv",
  "build/eco/src/rtl/top/event_counter.sv", "build/eco/src/rtl/top/head_judge.sv", "build/eco/src/rtl/top/hit_bank.sv",
  "build/eco/src/rtl/top/hit_bank_sort.sv", "build/eco/src/rtl/top/hit_event_control.sv", "build/eco/src/rtl/top/hit_stream_buffer.sv",
  "build/eco/src/rtl/top/hit_write_queue.sv", "build/eco/src/rtl/top/hit_writer.sv", "build/eco/src/rtl/top/mixed_clock_fifo.sv",
  "build/eco/src/rtl/top/mixed_clock_fifo_cell.sv", "build/eco/src/rtl/top/read_crossbar.sv", "build/eco/src/rtl/top/record_merger.sv",
  "build/eco/src/rtl/top/record_output.sv", "build/eco/src/rtl/top/register_file.sv", "build/eco/src/rtl/top/request_queue.sv",
  "build/eco/src/rtl/top/reset_control.sv", "build/eco/src/rtl/top/ring_frame_receiver.sv", "build/eco/src/rtl/top/ring_node.sv",
  "build/eco/src/rtl/top/ring_response_sender.sv", "build/eco/src/rtl/top/roi_input.sv", "build/eco/src/rtl/top/roif_top.sv",
  "build/eco/src/tb/roif_tb_pkg.sv", "build/eco/src/tb/roif_directed_tb.sv",
]
plusargs = ["+test=roads", "+test=assign", "+test=pressure", "+test=judge", "+test=ring_start"]

# The ECO against release 1.3's final top
# The start is that database's DEF, written with it by the fill stage, since sign-off's reader
# takes no database of the router's newer schema.
# Only TopMetal2 and its via, the power grid, are held: TopMetal1 carries the top's signals and
# the H-tree's upper trunk, and the router moves them with the patch's nets. The clock's
# project figures judge the trunk.
[frozen]
start = "build/roif_top/layout/12_fill.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
layers = ["TopMetal2", "TopVia2"]
reason = "the patch adds cells in free sites and moves no start cell; fill is placed again around the new cells, and the kept views hold no clock tree, so neither fill nor the new clock sinks needs an exception"

[[goal]]
figure = "cells_moved"
max = 0
