# Top power grid
# Metal1 rails, TopMetal1 straps over the spine and TopMetal2 straps over the whole die,
# which are the top's supply pins. TopMetal2 meets the engines' TopMetal1 pins through
# a grid of their own, and Metal5 straps cross the SRAMs' Metal4 supply pins.
source flow/common/setup.tcl
source flow/roif_top/settings.tcl

read_db $layout_dir/2_scan_swap.odb
read_views slow [list $::env(ENGINE_ABSTRACT)/road_engine_slow.lib]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Spine grid
define_pdn_grid -name core -voltage_domains CORE -pins $top_strap_layer
add_pdn_stripe -grid core -layer $rail_layer -width 0.44 -followpins
add_pdn_stripe -grid core -layer $core_strap_layer -width $strap_width -pitch $strap_pitch \
  -offset [expr {$strap_pitch / 2}]
add_pdn_stripe -grid core -layer $top_strap_layer -width $strap_width -pitch $strap_pitch \
  -offset [expr {$strap_pitch / 2}] -extend_to_boundary
add_pdn_connect -grid core -layers [list $rail_layer $core_strap_layer]
add_pdn_connect -grid core -layers [list $core_strap_layer $top_strap_layer]

# Engines
define_pdn_grid -name engines -macro -cells $engine_master -grid_over_boundary
add_pdn_connect -grid engines -layers [list $core_strap_layer $top_strap_layer]

# SRAMs
define_pdn_grid -name srams -macro -cells [list $bank_master $queue_master $merge_master] \
  -grid_over_boundary
add_pdn_stripe -grid srams -layer $sram_strap_layer -width $sram_strap_width \
  -pitch $sram_strap_pitch -offset $sram_strap_offset -starts_with GROUND
add_pdn_connect -grid srams -layers [list Metal4 $sram_strap_layer]
add_pdn_connect -grid srams -layers [list $sram_strap_layer $core_strap_layer]

pdngen

check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

save_stage 3_power
