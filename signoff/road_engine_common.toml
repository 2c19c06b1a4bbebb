# Road engine: what the sign-offs of both speed grades share. One layout serves both grades;
# signoff/road_engine.toml judges it against the 137 MHz limits and signoff/road_engine_160.toml
# against the 160 MHz limits, each with its own design file and core period.

[files]
synth = "build/road_engine/synth/road_engine.v"
def = "build/road_engine/layout/10_fill.def"
gds = "build/road_engine/layout/road_engine.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Engine port budgets (Leafhopper-ROIF interface, Engine port budgets)
[[timing.port]]
name = ["roi_*", "req_*", "hit_*", "res_*", "cfg_*"]
modes = ["func"]
input_ns = [0.2, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.2, 3.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Clock and scan ports in functional mode, and every port in scan shift
[[timing.port]]
name = ["*"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Scan
# The layout swaps every flop for its scan twin and stitches the chains from scan_in to
# scan_out, which the RTL leaves unread and tied low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout; functional mode holds scan_en low"

# Unread hit bits
# A returned hit keeps the whole 32-bit hit word. Road finding reads only its layer, coarse
# and z fields (27:8): the fine coordinate (7:0) is not used, the bank (30:28) is the spine's
# and bit 31 is 0 in every stored hit.
[[allow]]
what = "unread_input"
names = ["hit_data[0]", "hit_data[1]", "hit_data[2]", "hit_data[3]", "hit_data[4]", "hit_data[5]",
         "hit_data[6]", "hit_data[7]", "hit_data[28]", "hit_data[29]", "hit_data[30]", "hit_data[31]"]
reason = "the engine reads only the layer, coarse and z fields of a hit word; fine, bank and end of event are not used in road finding"

# The engine's testbench once more, built without SCAN_OUT_FREE, so that every run also
# checks that scan_out is 0 in functional mode, as the RTL leaves it
[[extra_bench]]
top = "road_engine_tb"
files = ["rtl/common/clock_gate.sv", "rtl/common/sram_256x64.sv",
         "rtl/engine/engine_best_four.sv", "rtl/engine/engine_fetch.sv", "rtl/engine/engine_histogram.sv",
         "rtl/engine/engine_lookup.sv", "rtl/engine/engine_packer.sv", "rtl/engine/engine_scorer.sv",
         "rtl/engine/engine_table_access.sv", "rtl/engine/engine_unpacker.sv", "rtl/engine/road_engine.sv",
         "tb/engine_tb.sv"]
plusargs = ["+test=workload", "+test=table", "+test=latency", "+test=back_to_back",
            "+test=random +seed=1", "+test=random +seed=2", "+test=windows", "+test=resets"]

# The engine's power comes from its own workload run, whose traffic matches one engine's in
# the top's workload run (tests/traffic/run.sh measures both)
[power]
workload = "test=workload"
