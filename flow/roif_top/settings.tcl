# Top layout settings, by stage

# Outline
# The engines fill the corners. The die between them is the cross-shaped spine: a vertical
# arm of vertical_arm_width and a horizontal arm of three macro rows with their channels.
# The vertical arm holds the dispatcher, the ring node and the reset control, which own 1,350
# of the top's 3,855 registers. At that share of the 328,000 um2 of cells after the scan swap,
# with 15% for the tree and repairs, they need 132,000 um2, which would fill an arm of 194 um
# beside the engines (2 x 567 um) to 60%. Its crossing also carries some 700 wires between
# the north engines and the merger and ring below, and between the dispatcher and the south
# engines. At 194 um the crossing's vertical layers were the most crowded part of the die in
# global routing, 4,700 tracks over the router's reserve. 240 um, the widest at which the
# north half, which holds the least logic, still has cells on a quarter of its area, brings
# that to a few hundred.
# With the engine at 1051.2 x 567 um the die is 2352 x 1791.72 um, 1.31:1.
set core_margin_x 4.80
set core_margin_y 3.78
set vertical_arm_width 240.00
set engine_master road_engine

# Horizontal arm
# The gaps next to the engines are plain channels and stay within 40 um. The logic channel
# between the bank rows takes the write queues, arbiters and crossbar, the one between the
# lower bank row and the third row the descriptor queue's and merger's logic.
set south_gap 20.16
set bank_channel 150.36
set queue_channel 100.38
set north_gap 20.16
set bank_master RM_IHPSG13_1P_256x32_c2_bm_bist
set queue_master RM_IHPSG13_1P_64x64_c2_bm_bist
set merge_master RM_IHPSG13_1P_256x64_c2_bm_bist
set bank_spacing 9.60
set macro_halo 10.0

# Power grid
set rail_layer Metal1
set core_strap_layer TopMetal1
set top_strap_layer TopMetal2
set strap_width 2.2
set strap_pitch 75.6
set sram_strap_layer Metal5
# The SRAMs' VDDARRAY! pins cover only 19 um of the descriptor queue, so the straps come
# every 12 um, ground first, to cross each supply pin in either orientation.
set sram_strap_width 2.0
set sram_strap_pitch 12.0
set sram_strap_offset 3.0

# Routing
set signal_layers Metal2-TopMetal1
set top_signal_layer TopMetal1
set supply_layers {Metal1 Metal5 TopMetal1 TopMetal2}

# Ports
set pin_layers_vertical {Metal2 Metal4}
set pin_layers_horizontal {Metal3}

# Placement
# With the vertical arm at 240 um, a density of 0.55 spreads the north half's logic over 30%
# of it, against 25% at 0.65, which is the least that keeps it a logic channel. Global routing
# then ends 212 tracks over the router's reserve, against 700, for 0.04 ns of placed slack.
set place_density 0.55
# RoI port registers in a band at the north end of the vertical arm
set roi_port_band 30.0
set roi_port_registers {
  u_dispatch.u_input.in_data_q*
  u_dispatch.u_input.in_valid_q*
  u_dispatch.u_input.port_ready_q*
  u_dispatch.u_input.u_in_data_gate.*
}
# The RoI skid's four entries beside the descriptor queue's SRAM, which they write, from its
# west edge and top along x and y. Each entry's 48 registers share one clock gate, and a
# placement that strung a few of them up the vertical arm gave that gate's tree 1 ns, which
# the tree balancing then gave every register of the spine.
set roi_skid_registers {u_dispatch.u_input.g_entry*}
set roi_skid_box {0.0 0.0 355.0 150.0}

# The skid's box in database units, from the descriptor queue's SRAM
proc roi_skid_area {block} {
  global roi_skid_box
  set queue [$block findInst u_dispatch.u_queue.u_queue_sram.u_macro]
  if {$queue eq "NULL"} {
    utl::error FLW 46 "no descriptor queue SRAM"
  }
  set queue_box [$queue getBBox]
  lassign [lmap value $roi_skid_box { ord::microns_to_dbu $value }] left bottom right top
  list [expr {[$queue_box xMin] + $left}] [expr {[$queue_box yMax] + $bottom}] \
    [expr {[$queue_box xMin] + $right}] [expr {[$queue_box yMax] + $top}]
}

# Scan
# Chains 0 to 15 run inside the engines.
set scan_chains {clk {16 17 18 19} ring_clk {20}}
set max_chain_length 1000
set scan_band_um 15.12
set sync_first_stage *stage1*

# Clock trunk
# The H-tree's legs run clock_tap_inset inside the vertical arm's edges, and each engine's tap
# stands that far from its engine, clear of the macro halos. The trunk's nets are kept on
# Metal5 and TopMetal1 at twice the width and spacing.
set clock_trunk_buffer sg13g2_buf_16
set clock_tap_buffer sg13g2_buf_8
set clock_sram_buffer sg13g2_buf_4
set clock_tap_inset 16.0
set clock_trunk_layers Metal5-TopMetal1

# Clock tree below the taps and its repair
# The fanout limit of 8 holds on clock nets too, so leaves drive 8 sinks at most. The
# distance between buffers keeps the trees behind the gates, whose registers can lie 500 um
# apart, to four or five levels; at 100 um they took eight and came 0.8 ns late.
# The SRAMs' clock comes sram_clock_advance ahead of the registers' at slow, which leaves
# their read data (5.2 ns after the edge) more of the cycle and eases the hold of their
# inputs (up to 1.0 ns). The flat skew over registers and SRAMs is held to the 160 MHz
# grade's 0.60 ns, which 0.35 ns keeps while the engine's table has its own leaf (0.43 ns).
# As in the engine, the builder's slew aim at the registers is cts_max_slew rather than its
# own, which takes smaller leaf buffers: the top's own clock power fell from 3.83 to 3.48 mW
# at 137 MHz, and flat skew, taps and clock slew stayed within their limits.
set cts_cluster_size 8
set cts_max_skew 0.15
set cts_max_slew 0.15
set cts_buffer_distance 400
set sram_clock_advance 0.35
set cts_buffer sg13g2_buf_4
set clock_layers Metal4-Metal5

# Balance delay
# Each cell of a balance chain drives one pin a few microns away, so the smallest buffer
# serves. A buf_1 there gives 0.09 ns at slow against 0.13 for a buf_4, at a third of the
# energy per edge, so a chain takes half the power for its delay. A delay cell would take
# less again, but it is 10% faster at fast than the engines' buffers and counts as a hold
# buffer.
# The balance starts from clock_delay_step for one buffer of a chain at slow, and then goes by
# what each group's chain measures.
set clock_delay_buffer sg13g2_buf_1
set clock_delay_step 0.09
# roi_in_valid enables the RoI data register's gate, 1.5 ns inside the block, so that gate's
# chain goes ahead of its clock pin.
set clock_delay_ahead_gates {u_dispatch.u_input.u_in_data_gate.u_cell}
set repair_corners {slow fast}
set shift_corners {fast}
set setup_margin 0.05
# The final report reads hold at fast within 0.01 ns of sign-off. The repairs keep the 0.05 ns
# held at sign-off and 0.01 ns for the routes' own changes after the last hold repair. A larger
# margin pads the RoI inputs, whose registers have 1.5 ns for setup at slow and meet hold at
# fast by little more than the margin, and at 0.08 ns that left them +0.07 ns of setup.
set hold_margin 0.06
# The RoI inputs' hold pads step down this ladder on the routes, and go at its end, while
# hold keeps roi_pad_reserve above the margin. Routing the trimmed nets again took up to
# 0.03 ns of hold at fast, which a reserve of 0.02 ns did not cover. With the RoI data straight
# from the pins, sign-off read 0.054 ns at a reserve of 0.05 ns and 0.070 ns at 0.08 ns.
set roi_pad_ladder {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1}
set roi_pad_reserve 0.08

# SRAM inputs, against their limit of 0.595 ns at slow with room for the routes' wires
set sram_input_slew 0.40
set sram_tied_load 0.03
set sram_input_buffer sg13g2_buf_4
# RoI input buffers, sized up before the port buffers are held, since the pin's wire to its
# register takes 0.23 ns with the smallest buffer
set roi_input_buffer sg13g2_buf_4

# Spare cells and the revision bits
# Groups on a grid of about spare_pitch, one for each tile with logic that the groups taken
# already leave more than spare_cover away along x or y, with 40 um for a group's spread
# within the 150 um reach. A group's cells go into the free sites nearest its point, within
# spare_window along y, and stay spare_trunk_clearance clear of the trunk's cells.
set spare_pitch 150.0
set spare_cover 110.0
set spare_window 40.0
# A spare flop needs an ungated leaf of clk with fewer than 8 sinks within spare_reach along
# x and y. Where the tree left none, the stage builds one beside the flop.
set spare_reach 150.0
set spare_trunk_clearance 5.0

# Global route
# Metal2 keeps less in reserve than the usual half, since the crossing's vertical wires
# need its tracks.
set layer_adjustments {Metal2 0.3 Metal3 0.3 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set antenna_cell sg13g2_antennanp
set antenna_margin 10

# Detailed route, the longest step, on twice the threads of the others
# The repair on the routes extracts for itself at nominal capacitance, which sign-off reads 12%
# higher at slow. On the worst 1,000 endpoints of release 1.0 that made sign-off up to 0.30 ns
# later than the flow's nominal figure, the most on the merger's outputs, where gates of 1x
# drive long wires with edges near 2 ns. The repair aims at the 0.15 ns held at sign-off plus that gap, and keeps 12% of
# the load and slew limits in hand for the loads that grow by 12%.
set route_threads 8
set route_setup_margin 0.45
set route_limit_margin 12

# Fill
# Plain fill only, because the decap cells break the Metal1 spacing rule (M1.b).
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
