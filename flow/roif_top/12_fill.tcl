# Top fill cells, which make the final database, and its netlist
source flow/common/setup.tcl
source flow/roif_top/settings.tcl

read_db $layout_dir/11_detail_route.odb

filler_placement $fill_cells
global_connect
check_placement
check_macros
check_supplies

save_stage 12_fill
write_verilog $layout_dir/roif_top.v
