# Engine global placement, timing driven
source flow/common/setup.tcl
source flow/road_engine/settings.tcl

read_db $layout_dir/3_power.odb
read_views slow
source flow/common/dont_use.tcl
set ::scan_ports_free 1
read_constraints $::env(CONSTRAINTS)
check_macros
check_supplies
source flow/common/rc.tcl
set_routing_layers -signal $signal_layers

global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max > $layout_dir/reports/global_place_slack.rpt
report_tns >> $layout_dir/reports/global_place_slack.rpt

save_stage 4_global_place
