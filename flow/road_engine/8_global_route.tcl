# Engine global route, repair on its wires and antenna repair
source flow/common/setup.tcl
source flow/road_engine/settings.tcl

read_db $layout_dir/7_spares.odb
read_corner_views $repair_corners
source flow/common/dont_use.tcl
set ::scan_ports_free 1
set ::clock_tree_built 1
read_constraints $::env(CONSTRAINTS) func
read_mode_constraints shift $::env(SHIFT_CONSTRAINTS) $shift_corners func
set scenes [concat $repair_corners [lmap corner $shift_corners { string cat shift_ $corner }]]
source flow/common/rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $layout_dir/reports

# Route
# Overflow stops the stage, since detailed routing would not close on it.
foreach {layer share} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
utl::teeStringBegin
global_route -congestion_report_file $reports/global_route_overflow.rpt -verbose
set congestion [utl::teeStringEnd]
set out [open $reports/global_route_congestion.rpt w]
puts $out $congestion
close $out
estimate_parasitics -global_routing
report_corner_slack $reports/global_route_slack_before_repair.rpt $scenes

# Repair on the routes
global_route -start_incremental
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin -skip_pin_swap
detailed_placement
global_route -end_incremental

# Antennas
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_antennas -report_file $reports/global_route_antennas.rpt
check_placement
check_macros
check_supplies

# Reports
estimate_parasitics -global_routing
report_corner_slack $reports/global_route_slack.rpt $scenes
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 3 > $reports/global_route_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/global_route_limits.rpt
report_design_area > $reports/global_route_area.rpt
report_wire_length -summary -global_route > $reports/global_route_wire_length.rpt

save_stage 8_global_route
