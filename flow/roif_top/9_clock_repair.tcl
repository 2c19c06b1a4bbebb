# Top repair behind the clock tree, at the slow and fast corners
source flow/common/setup.tcl
source flow/roif_top/settings.tcl

read_db $layout_dir/8_clock_tree.odb
set engine_dir $::env(ENGINE_ABSTRACT)
read_corner_views $repair_corners [dict create slow [list $engine_dir/road_engine_slow.lib] \
  fast [list $engine_dir/road_engine_fast.lib]]
source flow/common/dont_use.tcl
source flow/common/rc.tcl
use_fitted_rc
set_routing_layers -signal $signal_layers -clock $clock_layers

# Constraints behind the tree
# Port budgets count from the mean arrival at the registers, which the constraints can only
# find once the tree stands. The shift mode's inputs have no least delay, so hold is repaired
# in that mode too.
set ::scan_ports_free 1
set ::clock_tree_built 1
read_constraints $::env(CONSTRAINTS) func
source flow/roif_top/test_ports.tcl
read_mode_constraints shift $::env(SHIFT_CONSTRAINTS) $shift_corners func
set scenes [concat $repair_corners [lmap corner $shift_corners { string cat shift_ $corner }]]
estimate_parasitics -placement
set reports $layout_dir/reports
report_corner_slack $reports/cts_slack_before_repair.rpt $scenes

# Placement buffers
# Timing-driven placement buffers its nets early, on a placement still spread out, and some
# 7,700 of those buffers, over a third of the cells, no longer pay once the cells have
# settled. They are taken out, and the repairs below put back those that slew, load and slack
# need. A buffer on a port's net stays, since sign-off wants one at every port that switches,
# and the scan inputs that run straight on to the engines have no other. Names are listed,
# because remove_buffers without any strips every buffer, the clock tree's too.
set placement_buffers {}
foreach cell [get_cells -quiet rebuffer*] {
  set nets [get_nets -quiet -of_objects [get_pins -of_objects $cell]]
  if {[llength [get_ports -quiet -of_objects $nets]] == 0} {
    lappend placement_buffers [get_full_name $cell]
  }
}
if {[llength $placement_buffers]} {
  remove_buffers {*}$placement_buffers
}

# Port buffers
# Setup repair takes out a buffer between a port and a critical gate (the RoI data ANDed with
# its valid), and sign-off wants one there, so the buffers on port nets are kept from here on.
foreach port [get_ports roi_in_* -filter "direction == input"] {
  foreach pin [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] ne $roi_input_buffer} {
      replace_cell $cell $roi_input_buffer
    }
  }
}
set port_buffers {}
foreach cell [get_cells -quiet {rebuffer* input* output*}] {
  set nets [get_nets -quiet -of_objects [get_pins -of_objects $cell]]
  if {[llength [get_ports -quiet -of_objects $nets]]} {
    lappend port_buffers $cell
  }
}
if {[llength $port_buffers]} {
  set_dont_touch $port_buffers
}
estimate_parasitics -placement
repair_design

repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin -skip_pin_swap
source flow/roif_top/sram_inputs.tcl
repair_sram_inputs
detailed_placement
check_placement
check_macros
check_supplies

# Reports
estimate_parasitics -placement
report_corner_slack $reports/cts_slack.rpt $scenes
report_clock_skew > $reports/cts_skew.rpt
report_clock_latency >> $reports/cts_skew.rpt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 3 > $reports/cts_paths.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 3 > $reports/cts_hold_paths.rpt
report_unit_slack $reports/cts_units.rpt 500
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_limits.rpt
report_design_area > $reports/cts_area.rpt
report_cell_usage > $reports/cts_cells.rpt

save_stage 9_clock_repair
