# Top detailed route
source flow/common/setup.tcl
source flow/roif_top/settings.tcl

read_db $layout_dir/10_global_route.odb
read_views slow [list $::env(ENGINE_ABSTRACT)/road_engine_slow.lib]
source flow/common/rc.tcl
set reports $layout_dir/reports

# The router keeps to the global route's guides, and with them to the trunk's layers.
set_thread_count $route_threads
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1
set_thread_count 4
set violations [detailed_route_num_drvs]
check_antennas -report_file $reports/route_antennas.rpt
check_wiring > $reports/route_wiring.rpt

set out [open $reports/route_summary.rpt w]
puts $out "router_violations $violations"
close $out
report_wire_length -summary > $reports/route_wire_length.rpt
if {$violations} {
  utl::warn FLW 110 "$violations routing violations left (see $reports/route_drc.rpt)"
}

save_stage 11_detail_route
