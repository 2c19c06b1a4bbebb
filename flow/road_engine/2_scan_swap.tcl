# Engine scan swap, ahead of the power grid
source flow/common/setup.tcl
source flow/road_engine/settings.tcl

read_db $layout_dir/1_floorplan.odb
read_views slow

source flow/common/scan_swap.tcl

save_stage 2_scan_swap
