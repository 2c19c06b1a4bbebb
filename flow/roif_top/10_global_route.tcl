# Top global route, with diodes at the engines' pins, repair on the routes and antenna repair
source flow/common/setup.tcl
source flow/roif_top/settings.tcl
# Steps that only the team's router has come from its hook
source $::env(ROUTE_HOOK)

read_db $layout_dir/9_spares.odb
set engine_dir $::env(ENGINE_ABSTRACT)
read_corner_views $repair_corners [dict create slow [list $engine_dir/road_engine_slow.lib] \
  fast [list $engine_dir/road_engine_fast.lib]]
source flow/common/dont_use.tcl
set ::scan_ports_free 1
set ::clock_tree_built 1
read_constraints $::env(CONSTRAINTS) func
source flow/roif_top/test_ports.tcl
read_mode_constraints shift $::env(SHIFT_CONSTRAINTS) $shift_corners func
set scenes [concat $repair_corners [lmap corner $shift_corners { string cat shift_ $corner }]]
source flow/common/rc.tcl
use_fitted_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set reports $layout_dir/reports

# Diodes at the engines' edge
# The engine's abstract carries no antenna figures that the top's checks trust, so a wire
# that runs far from an engine's output, or far into one of its inputs, could break the rule
# in the GDS unseen. Each engine input gets a diode beside its pin and each gate that an
# engine drives one beside the gate. The clock pins are left out: their taps stand within
# 50 um, and the trunk's nets take no change.
set diode [[ord::get_db] findMaster $antenna_cell]
proc nearest_site {inst x y} {
  set width [[$inst getMaster] getWidth]
  set best {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set left [expr {min(max($x - $width / 2, [$box xMin]), [$box xMax] - $width)}]
    set cost [expr {abs($left + $width / 2 - $x) + abs([$box yMin] + [$box dy] / 2 - $y)}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $left [$box yMin] [$row getOrient]]
    }
  }
  lassign $best cost left bottom orient
  $inst setOrient $orient
  $inst setLocation $left $bottom
  $inst setPlacementStatus PLACED
}
set diodes 0
foreach engine [$block getInsts] {
  if {[[$engine getMaster] getName] ne $engine_master} continue
  foreach iterm [$engine getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND} || [$net isDoNotTouch]} continue
    if {[$iterm isInputSignal]} {
      set places [list [lrange [$iterm getAvgXY] 1 2]]
    } else {
      set places {}
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          lappend places [lrange [$load getAvgXY] 1 2]
        }
      }
    }
    foreach place $places {
      set inst [odb::dbInst_create $block $diode engine_diode_$diodes]
      [$inst findITerm A] connect $net
      nearest_site $inst {*}$place
      incr diodes
    }
  }
}
utl::info FLW 100 "$diodes diodes at the engines' pins"
global_connect
detailed_placement
check_placement

# Trunk routing
# The H-tree and the spine's feed keep to Metal5 and TopMetal1.
set trunk_nets [get_nets {clock_root_net clock_centre_net clock_spine_net clock_leg_west_net clock_leg_east_net \
  clock_branch_west_net clock_branch_east_net clock_tap_engine*}]
keep_nets_on_layers $clock_trunk_layers $trunk_nets

# Diodes at the trunk's small gates
# Antenna repair leaves the trunk's held nets alone, and a leg on Metal5 into the gate of a
# balance chain's first buffer broke the ratio (760 against 200), so each chain buffer on the
# trunk gets a diode beside it. The trunk's own buffers have gates large enough, and a diode
# at each of them moved the taps apart (flat skew 0.572 ns against 0.494 ns).
set trunk_diodes 0
foreach name [lmap net $trunk_nets { get_full_name $net }] {
  set net [$block findNet $name]
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  foreach load [$net getITerms] {
    if {![$load isInputSignal] || ![string match clock_delay* [[$load getInst] getName]]} continue
    set inst [odb::dbInst_create $block $diode trunk_diode_$trunk_diodes]
    [$inst findITerm A] connect $net
    nearest_site $inst {*}[lrange [$load getAvgXY] 1 2]
    incr trunk_diodes
  }
  $net setDoNotTouch $held
}
utl::info FLW 151 "$trunk_diodes diodes at the trunk's gates"
global_connect
detailed_placement
check_placement

# Route
# Overflow stops the stage, since detailed routing would not close on it.
foreach {layer share} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
utl::teeStringBegin
global_route -congestion_report_file $reports/global_route_overflow.rpt -verbose
set congestion [utl::teeStringEnd]
set out [open $reports/global_route_congestion.rpt w]
puts $out $congestion
close $out
estimate_parasitics -global_routing
report_corner_slack $reports/global_route_slack_before_repair.rpt $scenes

# Repair on the routes
global_route -start_incremental
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin -skip_pin_swap
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Antennas
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_antennas -report_file $reports/global_route_antennas.rpt
check_placement
check_macros
check_supplies

# Reports
estimate_parasitics -global_routing
report_corner_slack $reports/global_route_slack.rpt $scenes
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 3 > $reports/global_route_paths.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 3 > $reports/global_route_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/global_route_limits.rpt
report_design_area > $reports/global_route_area.rpt
report_wire_length -summary -global_route > $reports/global_route_wire_length.rpt
file delete $reports/global_route_engine_taps.rpt
foreach net [get_nets clock_tap_engine*] {
  report_net -digits 3 [get_full_name $net] >> $reports/global_route_engine_taps.rpt
}

save_stage 10_global_route
