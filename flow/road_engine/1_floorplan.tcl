# Engine floorplan: outline, pattern table, ports and rows
source flow/common/setup.tcl
source flow/road_engine/settings.tcl

read_kit_lefs
read_views slow
read_verilog $::env(NETLIST)
link_design road_engine
source flow/common/dont_use.tcl

set ::scan_ports_free 1
read_constraints $::env(CONSTRAINTS)
check_constrained $layout_dir/reports/constrained_synthesis.rpt

# Outline
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
    [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
source flow/common/tracks.tcl

# Pattern table
# It sits in the south-west corner of the core, flush with both edges, turned so that its
# pin edge faces north into the logic.
set block [ord::get_db_block]
set tables [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $table_master} continue
  set inst
}]
if {[llength $tables] != 1} {
  utl::error FLW 30 "expected one $table_master, found [llength $tables]"
}
set table [lindex $tables 0]
place_macro -macro_name [$table getName] -orientation $table_orientation \
  -location [list $core_margin_x $core_margin_y] -exact
$table setPlacementStatus FIRM
set table_box [$table getBBox]
set table_right [ord::dbu_to_microns [$table_box xMax]]
set table_top [ord::dbu_to_microns [$table_box yMax]]

# Keep-out around the table
# IHP needs no well taps, so cutting the rows around the table is all this stage does to them.
cut_rows -halo_width_x $table_halo -halo_width_y $table_halo
check_macros

# Ports
# The clock enters at the corner. Ports to the vertical arm and the merger (dispatch, table
# access and results) lie on the lowest part of the east edge, the fetch ports to the
# crossing and the test ports on the south edge east of the table. That corner faces the die
# centre in every placement.
set clock_x [expr {round(($die_width - $clock_pin_offset) / 0.48) * 0.48}]
place_pin -pin_name clk -layer $pin_layer_south -location [list $clock_x 0] -force_to_die_boundary
set east_ports [get_ports {roi_* cfg_* res_*}]
set south_ports [lmap port [get_ports *] {
  if {[get_full_name $port] eq "clk" || $port in $east_ports} continue
  set port
}]
set_io_pin_constraint -pin_names $east_ports -region right:$pin_corner_avoidance-$east_pin_span
set_io_pin_constraint -pin_names $south_ports \
  -region bottom:[expr {$table_right + $table_halo}]-[expr {$die_width - 2 * $clock_pin_offset}]
place_pins -hor_layers $pin_layer_east -ver_layers $pin_layer_south \
  -corner_avoidance $pin_corner_avoidance -min_distance 2 -min_distance_in_tracks

# Area
lassign [cell_and_macro_area] cell_area macro_area
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
set out [open $layout_dir/reports/floorplan.rpt w]
puts $out "die_um [format %.2f $die_width] [format %.2f $die_height]"
puts $out "core_um $core_width $core_height"
puts $out "cell_area_um2 [format %.0f $cell_area]"
puts $out "macro_area_um2 [format %.0f $macro_area]"
puts $out "utilization_pct [format %.1f $utilization]"
close $out
utl::info FLW 31 "engine die $die_width x $die_height um, utilization [format %.1f $utilization]% (aim $target_utilization%)"

save_stage 1_floorplan
