# Engine power grid
# Metal1 rails and TopMetal1 straps, which are the block's supply pins. The table's supply
# pins run upright on Metal4, so Metal5 straps cross it and join them to TopMetal1.
source flow/common/setup.tcl
source flow/road_engine/settings.tcl

read_db $layout_dir/2_scan_swap.odb
read_views slow

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid core -layer $rail_layer -width 0.44 -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -pitch $strap_pitch \
  -offset [expr {$strap_pitch / 2}] -extend_to_boundary
add_pdn_connect -grid core -layers [list $rail_layer $strap_layer]

# Table grid
define_pdn_grid -name table -macro -cells $table_master -grid_over_boundary
add_pdn_stripe -grid table -layer $table_strap_layer -width $table_strap_width \
  -pitch $table_strap_pitch -offset $table_strap_offset -starts_with GROUND
add_pdn_connect -grid table -layers [list Metal4 $table_strap_layer]
add_pdn_connect -grid table -layers [list $table_strap_layer $strap_layer]

pdngen

check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

save_stage 3_power
