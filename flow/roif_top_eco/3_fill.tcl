# ECO 1 fill, saved under the top's final name so that the top's final report, views and
# checks read the ECO's database unchanged
source flow/common/setup.tcl
source flow/roif_top/settings.tcl

read_db $layout_dir/2_route.odb

filler_placement $fill_cells
global_connect
check_placement
check_macros
check_supplies

save_stage 12_fill
write_verilog $layout_dir/roif_top.v
