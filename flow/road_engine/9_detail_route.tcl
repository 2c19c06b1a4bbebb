# Engine detailed route
source flow/common/setup.tcl
source flow/road_engine/settings.tcl

read_db $layout_dir/8_global_route.odb
read_corner_views $repair_corners
set ::scan_ports_free 1
set ::clock_tree_built 1
read_constraints $::env(CONSTRAINTS)
source flow/common/rc.tcl
set reports $layout_dir/reports

detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1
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
