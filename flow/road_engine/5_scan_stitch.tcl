# Engine scan chains, stitched by location
source flow/common/setup.tcl
source flow/road_engine/settings.tcl

read_db $layout_dir/4_global_place.odb
read_views slow
set ::scan_ports_free 1
read_constraints $::env(CONSTRAINTS)

source flow/common/scan_stitch.tcl
check_constrained $layout_dir/reports/constrained.rpt

save_stage 5_scan_stitch
