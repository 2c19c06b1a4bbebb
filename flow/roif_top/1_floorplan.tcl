# Top floorplan: engines in the corners, the spine's macro rows, ports by interface
source flow/common/setup.tcl
source flow/roif_top/settings.tcl

set engine_dir $::env(ENGINE_ABSTRACT)
read_kit_lefs
read_lef $engine_dir/road_engine.lef
read_views slow [list $engine_dir/road_engine_slow.lib]
read_verilog $::env(NETLIST)
link_design roif_top
source flow/common/dont_use.tcl

# Revision bits
# Repair would merge the tie cells of the eight bits, whose pairs a metal-only change needs.
set revision_cells [get_cells -quiet {u_ring.u_register_file.gen_revision*.u_bit.u_*}]
if {[llength $revision_cells] != 16} {
  utl::error FLW 147 "the netlist holds [llength $revision_cells] revision bit cells, not 16"
}
set_dont_touch $revision_cells

set ::scan_ports_free 1
read_constraints $::env(CONSTRAINTS)
check_constrained $layout_dir/reports/constrained_synthesis.rpt

# Macros by master
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}
proc size_of {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}
proc snap {value step} {
  expr {ceil($value / $step - 1e-6) * $step}
}
set engines [macros_of $engine_master]
set banks [macros_of $bank_master]
set queues [macros_of $queue_master]
set merge_buffers [macros_of $merge_master]
foreach {what list count} [list engines $engines 4 banks $banks 8 "descriptor queues" $queues 1 \
    "merge buffers" $merge_buffers 1] {
  if {[llength $list] != $count} {
    utl::error FLW 40 "expected $count $what, found [llength $list]"
  }
}
lassign [size_of $engine_master] engine_width engine_height
lassign [size_of $bank_master] bank_width bank_height
lassign [size_of $queue_master] queue_width queue_height
lassign [size_of $merge_master] merge_width merge_height

# Outline
# The arm's height is rounded up to whole rows; the rounding widens the north gap.
set third_row_height [expr {max($queue_height, $merge_height)}]
set arm_height [expr {$south_gap + 2 * $bank_height + $bank_channel + $queue_channel \
  + $third_row_height + $north_gap}]
set arm_height [snap $arm_height 3.78]
set die_width [expr {2 * $core_margin_x + 2 * $engine_width + $vertical_arm_width}]
set die_height [expr {2 * $core_margin_y + 2 * $engine_height + $arm_height}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
    [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
source flow/common/tracks.tcl

# Engines
# One block in four orientations, so that every port corner and clock pin faces the centre.
set west_x $core_margin_x
set east_x [expr {$core_margin_x + $engine_width + $vertical_arm_width}]
set south_y $core_margin_y
set north_y [expr {$core_margin_y + $engine_height + $arm_height}]
foreach inst $engines place {
  {west north R0}
  {east north MY}
  {west south MX}
  {east south R180}
} {
  lassign $place side_x side_y orientation
  place_macro -macro_name [$inst getName] -orientation $orientation -exact \
    -location [list [set ${side_x}_x] [set ${side_y}_y]]
}

# Macro rows of the horizontal arm
# Banks sit next to the crossing, two each side in each of the upper two rows, turned so
# that both rows face their pins into the channel between them. The third row, at the
# bottom, holds the descriptor queue (west) and the merge buffer (east), turned to face
# their pins up into the channel under the lower bank row. Each stands on the south gap.
set arm_west [expr {$core_margin_x + $engine_width}]
set arm_east [expr {$arm_west + $vertical_arm_width}]
set third_row_y [snap [expr {$south_y + $engine_height + $south_gap}] 0.42]
set lower_row_y [snap [expr {$third_row_y + $third_row_height + $queue_channel}] 0.42]
set upper_row_y [snap [expr {$lower_row_y + $bank_height + $bank_channel}] 0.42]
set bank_places [list \
  [list [expr {$arm_west - 2 * $bank_width - $bank_spacing}] $upper_row_y R0] \
  [list [expr {$arm_west - $bank_width}] $upper_row_y R0] \
  [list [expr {$arm_west - 2 * $bank_width - $bank_spacing}] $lower_row_y MX] \
  [list [expr {$arm_west - $bank_width}] $lower_row_y MX] \
  [list $arm_east $upper_row_y R0] \
  [list [expr {$arm_east + $bank_width + $bank_spacing}] $upper_row_y R0] \
  [list $arm_east $lower_row_y MX] \
  [list [expr {$arm_east + $bank_width + $bank_spacing}] $lower_row_y MX]]
foreach inst $banks place $bank_places {
  lassign $place x y orientation
  place_macro -macro_name [$inst getName] -orientation $orientation -exact \
    -location [list [snap $x 0.48] $y]
}
place_macro -macro_name [[lindex $queues 0] getName] -orientation MX -exact \
  -location [list [snap [expr {$arm_west - $queue_width}] 0.48] $third_row_y]
place_macro -macro_name [[lindex $merge_buffers 0] getName] -orientation MX -exact \
  -location [list $arm_east $third_row_y]

foreach inst [concat $engines $banks $queues $merge_buffers] {
  $inst setPlacementStatus FIRM
}
check_macros

# Rows and keep-outs
# IHP needs no well taps, so cutting the rows around the macros is all this stage does to them.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Ports
# RoI descriptors enter at the north end of the vertical arm, hits at the west end of the
# horizontal arm and records leave at its east end. Clocks, resets, the ring and test ports
# share the south end of the vertical arm, with clk in its middle under the clock trunk. The
# ports keep the places that release 1.6 gave them, to which the die's integration routes,
# so they are placed from a list read off that layout rather than by the pin placer.
source flow/roif_top/pin_places.tcl
set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![llength [$bterm getBPins]]} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  utl::error FLW 41 "ports with no place: $unplaced"
}

# Area
lassign [cell_and_macro_area] cell_area macro_area
set core_area [expr {($die_width - 2 * $core_margin_x) * ($die_height - 2 * $core_margin_y)}]
set out [open $layout_dir/reports/floorplan.rpt w]
puts $out "die_um $die_width $die_height"
puts $out "aspect [format %.3f [expr {$die_width / $die_height}]]"
puts $out "arm_height_um $arm_height"
puts $out "vertical_arm_width_um $vertical_arm_width"
puts $out "cell_area_um2 [format %.0f $cell_area]"
puts $out "macro_area_um2 [format %.0f $macro_area]"
puts $out "spine_utilization_pct [format %.1f [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]"
close $out
utl::info FLW 42 "top die $die_width x $die_height um ([format %.2f [expr {$die_width / $die_height}]]:1),\
  arm $arm_height um"

save_stage 1_floorplan
