# Engine spare cells, after the clock tree and its repair
source flow/common/setup.tcl
source flow/road_engine/settings.tcl
source flow/common/spares.tcl

read_db $layout_dir/7_cts.odb
set reports $layout_dir/reports

# Groups
# The rows stop at the table's halo, so the rows' free sites are the whole standard-cell area.
place_spare_groups $spare_pitch $spare_cover $spare_window {} $reports/spares.rpt
spare_clock_leaves clk $spare_reach $spare_window $reports/spare_clock_leaves.rpt
global_connect
check_supplies
check_placement -verbose -report_file $reports/spares_placement.rpt
report_design_area > $reports/spares_area.rpt

save_stage 7_spares
