# Engine layout settings, by stage

# Outline
# At ROADS 96 synthesis gives 210,037 um2 of cells besides the 93,181 um2 table, so 52% asks
# for a core of 583,100 um2. Its width holds the table, its halo and the port corner. The top's
# die is two engines and its vertical arm wide and two engines and its horizontal arm
# (650.16 um) tall, so 148 rows and the width that goes with them keep it near 1.3:1
# (2306.40 x 1791.72 um with the vertical arm at 194.40 um): 1041.60 x 559.44 um, 52.0%.
set core_width 1041.60
set core_height 559.44
set core_margin_x 4.80
set core_margin_y 3.78
set target_utilization 52

# Pattern table along the south edge, pins up toward the core
set table_master RM_IHPSG13_1P_256x64_c2_bm_bist
set table_orientation MX
set table_halo 12.0

# Ports in the south-east corner, next to the table
set clock_pin_offset 12.0
set pin_corner_avoidance 6.0
set east_pin_span 330.0
set pin_layer_south Metal4
set pin_layer_east Metal3

# Power grid
set rail_layer Metal1
set strap_layer TopMetal1
set strap_width 2.2
set strap_pitch 75.6
set table_strap_layer Metal5
set table_strap_width 2.0
set table_strap_pitch 12.0
set table_strap_offset 3.0

# Routing
set signal_layers Metal2-Metal5
set top_signal_layer Metal5
set supply_layers {Metal1 Metal5 TopMetal1}

# Placement
set place_density 0.62

# Clock tree and its repair
# The fanout limit of 8 holds on clock nets too, so leaves drive 8 sinks at most. Hold is
# repaired with 0.1 ns in hand, which covers the step from the router's wires to sign-off's
# extraction.
# The builder's own slew aim at the registers is 84 ps at slow, which takes a buf_4 or buf_8 for
# most leaves. At cts_max_slew most leaves are buf_2, the tree's clock power falls by a
# quarter and its insertion by 0.1 ns, and the registers see about 100 ps at typical, inside
# the 150 ps that sign-off allows there.
set cts_cluster_size 8
set cts_max_skew 0.10
set cts_max_slew 0.15
set cts_buffer sg13g2_buf_4
# Every register below a clock gate toggles only with its gate, but the ungated part of the tree
# toggles every cycle and is built out to the latest gated branch. Each branch's root therefore
# takes a buf_16, so that the branches arrive early and the ungated tree needs fewer levels,
# and the cells below the roots stop at buf_8, which drives any cluster of the engine.
set cts_root_buffer sg13g2_buf_16
set cts_tree_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4
                    sg13g2_inv_8 sg13g2_inv_16}
set clock_layers Metal4-Metal5
set repair_corners {slow fast}
set shift_corners {fast}
# At 6.25 ns the extracted routes read setup about 0.2 ns below global route, and the engine
# has no repair after detailed routing, so repair keeps 0.25 ns in hand.
set setup_margin 0.25
set hold_margin 0.10

# Spare cells
# Groups on a grid of about spare_pitch, one for each tile with logic that the groups taken
# already leave more than spare_cover away along x or y. The 40 um between that and the
# 150 um reach take a group's spread round its point. A group's cells go into the free sites
# nearest its point, within spare_window along y.
set spare_pitch 150.0
set spare_cover 110.0
set spare_window 40.0
# A spare flop needs an ungated leaf of clk with fewer than 8 sinks within spare_reach along
# x and y. Where the tree left none, the stage builds one beside the flop.
set spare_reach 150.0

# Global route
set layer_adjustments {Metal2 0.5 Metal3 0.3 Metal4 0.3 Metal5 0.3}
set antenna_cell sg13g2_antennanp
set antenna_margin 10

# Detailed route
# The repair extracts the routes for itself at nominal capacitance and read setup 0.41 ns
# better than the final report at 6.25 ns. It aims at the 0.15 ns held at sign-off plus that
# gap, and keeps 12% of the load and slew limits in hand.
set route_setup_margin 0.60
set route_limit_margin 12

# Fill
# Plain fill only, because the decap cells break the Metal1 spacing rule (M1.b).
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Scan
set scan_chains {clk {0 1 2 3}}
set max_chain_length 1000
set scan_band_um 15.12
set sync_first_stage *stage1*
