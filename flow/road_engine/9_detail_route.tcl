# Engine detailed route
source flow/common/setup.tcl
source flow/road_engine/settings.tcl
# Steps that only the team's router has come from its hook
source $::env(ROUTE_HOOK)

read_db $layout_dir/8_global_route.odb
read_corner_views $repair_corners
source flow/common/dont_use.tcl
set ::scan_ports_free 1
set ::clock_tree_built 1
read_constraints $::env(CONSTRAINTS) func
read_mode_constraints shift $::env(SHIFT_CONSTRAINTS) $shift_corners func
source flow/common/rc.tcl
set reports $layout_dir/reports

detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1

# Timing on the extracted routes
repair_on_extracted_routes $route_setup_margin $hold_margin \
  [list -ext_model_file $platform_dir/rcx_patterns.rules] $route_limit_margin 1
set violations [detailed_route_num_drvs]
check_antennas -report_file $reports/route_antennas.rpt

set out [open $reports/route_summary.rpt w]
puts $out "router_violations $violations"
close $out
report_wire_length -summary > $reports/route_wire_length.rpt
if {$violations} {
  utl::warn FLW 60 "$violations routing violations left (see $reports/route_drc.rpt)"
}

save_stage 9_detail_route
