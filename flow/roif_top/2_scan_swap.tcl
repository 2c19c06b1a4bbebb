# Top scan swap, ahead of the power grid
source flow/common/setup.tcl
source flow/roif_top/settings.tcl

read_db $layout_dir/1_floorplan.odb
read_views slow [list $::env(ENGINE_ABSTRACT)/road_engine_slow.lib]

source flow/common/scan_swap.tcl

save_stage 2_scan_swap
