# Engine clock tree and its repair at the slow and fast corners
source flow/common/setup.tcl
source flow/road_engine/settings.tcl

read_db $layout_dir/6_detail_place.odb
read_corner_views $repair_corners
source flow/common/dont_use.tcl
set ::scan_ports_free 1
read_constraints $::env(CONSTRAINTS) func
source flow/common/rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Tree
# The builder's own bound on skew, where it has one, comes from the tool hook.
set clock_tree_options {}
if {[info exists ::env(CLOCK_TREE_HOOK)]} {
  source $::env(CLOCK_TREE_HOOK)
}
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -root_buf $cts_root_buffer -buf_list $cts_tree_cells \
  {*}$clock_tree_options

# Clock nets left without a buffer
# The builder can leave a gate or the clock port driving a few registers straight, which is
# no tree to sign-off, so such a net gets one buffer.
set bare_nets {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == sg13g2_slgcp_1" *] -filter "direction == output"] {
  lappend bare_nets [get_full_name [get_nets -of_objects $pin]]
}
lappend bare_nets [get_full_name [get_nets -of_objects [get_ports clk]]]
set clock_sinks [lmap pin [all_registers -clock_pins] { get_full_name $pin }]
foreach net_name $bare_nets {
  set loads [get_pins -of_objects [get_nets $net_name] -filter "direction == input"]
  set sinks [lmap pin $loads { if {[get_full_name $pin] ni $clock_sinks} continue; set pin }]
  if {[llength $sinks]} {
    utl::info FLW 50 "$net_name drives [llength $sinks] clock pins straight: buffered"
    insert_buffer -net $net_name -buffer_cell $cts_buffer -buffer_name clock_leaf -net_name clock_leaf
  }
}

# Clock buffers ahead of clock gates
# The builder sizes a leaf buffer by its loads, and a buf_1 ahead of the bin gate put 0.38 ns
# before that gate's own tree, so its registers came 0.56 ns after the port registers' mean.
# A tree buffer that drives a clock gate takes at least the tree's own buffer.
set upsized 0
foreach gate [get_cells -filter "ref_name == sg13g2_slgcp_1" *] {
  foreach driver [get_pins -of_objects [get_nets -of_objects [get_pins [get_full_name $gate]/CLK]] \
      -filter "direction == output"] {
    set cell [get_cells -of_objects $driver]
    if {![string match clkbuf_* [get_full_name $cell]]} continue
    if {[get_property $cell ref_name] in {sg13g2_buf_1 sg13g2_buf_2}} {
      replace_cell $cell $cts_buffer
      incr upsized
    }
  }
}
utl::info FLW 51 "$upsized tree buffers ahead of clock gates upsized to $cts_buffer"
detailed_placement

# Repair behind the tree
# Port budgets count from the mean arrival at the registers, which the constraints can only
# find once the tree stands, so they are read again. The shift mode's inputs have no least
# delay, so hold is repaired in that mode too. Logic keeps its form, because setup has slack
# to spare and the equivalence checks then see only sizes and buffers.
set ::clock_tree_built 1
read_constraints $::env(CONSTRAINTS) func
read_mode_constraints shift $::env(SHIFT_CONSTRAINTS) $shift_corners func
set scenes [concat $repair_corners [lmap corner $shift_corners { string cat shift_ $corner }]]
estimate_parasitics -placement
set reports $layout_dir/reports
report_corner_slack $reports/cts_slack_before_repair.rpt $scenes
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin -skip_pin_swap
detailed_placement
check_placement
check_macros
check_supplies

# Reports
estimate_parasitics -placement
report_corner_slack $reports/cts_slack.rpt $scenes
report_cts -out_file $reports/cts.rpt
report_clock_skew > $reports/cts_skew.rpt
report_clock_latency >> $reports/cts_skew.rpt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 3 > $reports/cts_paths.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 3 > $reports/cts_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_limits.rpt
report_design_area > $reports/cts_area.rpt
report_cell_usage > $reports/cts_cells.rpt

save_stage 7_cts
