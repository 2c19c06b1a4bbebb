# Top final reports on extracted wires
# The functional constraints are read as sign-off reads them, with the test ports held at 0.
source flow/common/setup.tcl
source flow/roif_top/settings.tcl
source flow/roif_top/clock_taps.tcl

read_db $layout_dir/12_fill.odb
set engine_dir $::env(ENGINE_ABSTRACT)
set engine_views [dict create slow $engine_dir/road_engine_slow.lib fast $engine_dir/road_engine_fast.lib]
read_corner_views $repair_corners [dict map {corner view} $engine_views { list $view }]
set ::clock_tree_built 1
read_constraints $::env(CONSTRAINTS) func
read_mode_constraints shift $::env(SHIFT_CONSTRAINTS) $repair_corners func
set scenes [concat $repair_corners [lmap corner $repair_corners { string cat shift_ $corner }]]
source flow/common/rc.tcl
set reports $layout_dir/reports

# Rules on the final wires, fill included
utl::teeStringBegin
drt::check_drc -output_file $reports/final_drc.rpt
set drc_text [utl::teeStringEnd]
if {![regexp {check_drc: (\d+) violations} $drc_text -> drc_markers]} {
  utl::error FLW 120 "no count of violations from check_drc"
}
set antenna_nets [check_antennas -report_file $reports/final_antennas.rpt]

# Timing
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/12_fill.spef
read_corner_spef $layout_dir/12_fill.spef $scenes
report_corner_slack $reports/final_slack.rpt $scenes
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 3 > $reports/final_paths.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 3 > $reports/final_hold_paths.rpt
report_unit_slack $reports/final_units.rpt 500
report_endpoint_slack $reports/final_endpoints_slow.rpt slow
report_clock_skew > $reports/final_skew.rpt
report_clock_skew -hold >> $reports/final_skew.rpt
report_clock_latency >> $reports/final_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_limits.rpt
lassign [write_tap_report $reports/final_taps.rpt $engine_views] tap_spread

# Area and wires
report_design_area > $reports/final_area.rpt
report_cell_usage > $reports/final_cells.rpt
report_wire_length -summary > $reports/final_wire_length.rpt

# Summary
set cells 0
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
  incr cells
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set die [[ord::get_db_block] getDieArea]
set out [open $layout_dir/13_final_report.rpt w]
puts $out "die_um [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]"
puts $out "placed_cells $cells"
puts $out "cell_area_um2 [format %.0f $cell_area]"
puts $out "drc_markers $drc_markers"
puts $out "antenna_nets $antenna_nets"
puts $out "engine_tap_spread_slow_ns [format %.3f $tap_spread]"
set slack [open $reports/final_slack.rpt]
puts -nonewline $out [read $slack]
close $slack
close $out
