# ECO 1 routing: repairs on the new cells, incremental global route and detailed route
# Start cells take no change, so the repairs can only add cells. The router may still move
# neighbours' wires.
source flow/common/setup.tcl
source flow/roif_top/settings.tcl
source flow/roif_top_eco/settings.tcl
# Steps that only the team's router has come from its hook
source $::env(ROUTE_HOOK)

read_db $layout_dir/1_patch.odb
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
set extraction [list -ext_model_file $platform_dir/rcx_patterns.rules]

# The patch's nets to the router
# Each touched net loses its old wires and is reconnected once inside the incremental window,
# so that the global router takes it up again.
global_route -start_incremental
set file [open $reports/eco_touched_nets.txt]
set touched [lsearch -all -inline -not [split [read $file] \n] {}]
close $file
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 220 "no touched net $name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] isDoNotTouch]} continue
    $iterm disconnect
    $iterm connect $net
    break
  }
}

# Start cells stay as they are
set new_names {}
set file [open $reports/eco_patch.rpt]
foreach line [split [read $file] \n] {
  set words [split $line " "]
  if {[lindex $words 0] eq "added"} {
    dict set new_names [lindex $words 1] 1
  }
}
close $file
set start_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $new_names [$inst getName]]} continue
  $inst setDoNotTouch 1
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend start_cells $inst
  }
}

# Route as placed
global_route -end_incremental -congestion_report_file $reports/eco_global_route_overflow.rpt
set_thread_count $eco_route_threads
detailed_route -output_drc $reports/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
set_thread_count 4

# Timing on the extracted routes
# The estimates of a placed design read the routed start 100 or more hold and load misses
# that its extracted wires don't have, so the repairs wait for the routes. They only add
# cells, since every start cell is left untouched.
extract_parasitics {*}$extraction
write_spef $layout_dir/2_route.spef
read_corner_spef $layout_dir/2_route.spef $scenes
report_corner_slack $reports/eco_slack_before_repair.rpt $scenes
set_thread_count $eco_route_threads
repair_on_extracted_routes $route_setup_margin $hold_margin $extraction $route_limit_margin
if {[check_antennas] > 0} {
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  detailed_route -output_drc $reports/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
}
set_thread_count 4

foreach inst $start_cells {
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}

# Reports
utl::teeStringBegin
drt::check_drc -output_file $reports/eco_route_drc.rpt
set drc_text [utl::teeStringEnd]
if {![regexp {check_drc: (\d+) violations} $drc_text -> violations]} {
  utl::error FLW 221 "no count of violations from check_drc"
}
set antennas [check_antennas -report_file $reports/eco_route_antennas.rpt]
extract_parasitics {*}$extraction
write_spef $layout_dir/2_route.spef
read_corner_spef $layout_dir/2_route.spef $scenes
report_corner_slack $reports/eco_route_slack.rpt $scenes
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 3 > $reports/eco_route_paths.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 3 > $reports/eco_route_hold_paths.rpt
set out [open $reports/eco_route_summary.rpt w]
puts $out "router_violations $violations"
puts $out "antenna_nets $antennas"
close $out
if {$violations} {
  utl::warn FLW 222 "$violations routing violations left (see $reports/eco_route_drc.rpt)"
}

save_stage 2_route
