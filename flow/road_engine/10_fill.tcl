# Engine fill cells, which make the final database
source flow/common/setup.tcl
source flow/road_engine/settings.tcl

read_db $layout_dir/9_detail_route.odb

filler_placement $fill_cells
global_connect
check_placement
check_macros
check_supplies

save_stage 10_fill
write_verilog $layout_dir/road_engine.v
