# Top placement repair and detailed placement
source flow/common/setup.tcl
source flow/roif_top/settings.tcl

read_db $layout_dir/5_scan_stitch.odb
read_views slow [list $::env(ENGINE_ABSTRACT)/road_engine_slow.lib]
source flow/common/dont_use.tcl
set ::scan_ports_free 1
read_constraints $::env(CONSTRAINTS)
source flow/roif_top/test_ports.tcl
source flow/common/rc.tcl
set_routing_layers -signal $signal_layers

# Repair
# Every port that switches gets a buffer of its own, and since the test ports are left free in
# the flow's constraints, scan_en gets its buffer tree here.
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
detailed_placement
check_placement
check_macros
check_supplies

# Reports
# The flow's constraints leave the test ports free. The functional figures hold scan_en and
# test_mode at 0, as the func mode does.
estimate_parasitics -placement
set reports $layout_dir/reports
report_worst_slack -max > $reports/place_slack_test_ports_free.rpt
report_tns >> $reports/place_slack_test_ports_free.rpt
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_worst_slack -max > $reports/place_slack.rpt
report_tns >> $reports/place_slack.rpt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 3 > $reports/place_paths.rpt
report_unit_slack $reports/place_units.rpt 500
report_design_area > $reports/place_area.rpt
report_cell_usage > $reports/place_cells.rpt
utl::teeStringBegin
global_route -verbose -allow_congestion
set congestion [utl::teeStringEnd]
set out [open $reports/place_congestion.rpt w]
puts $out $congestion
close $out
report_wire_length -summary > $reports/place_wire_length.rpt
report_net [get_nets scan_en] > $reports/scan_enable.rpt

save_stage 6_detail_place
