# Top detailed route, its antenna and marker repair, and timing repair on the extracted routes
source flow/common/setup.tcl
source flow/roif_top/settings.tcl
# Steps that only the team's router has come from its hook
source $::env(ROUTE_HOOK)

read_db $layout_dir/10_global_route.odb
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
set reports $layout_dir/reports
set extraction [list -ext_model_file $platform_dir/rcx_patterns.rules]

# The router keeps to the global route's guides, and with them to the trunk's layers.
set_thread_count $route_threads
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1

# Antennas
# The router's own cure left wires over the ratio, so diodes and bridges are added and the
# touched nets routed again.
if {[check_antennas] > 0} {
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1
}

# Markers left
# The last markers sat where buses cross the lower bank rows on TopMetal1 and had to jog
# between the SRAM grid's vias. Their nets are routed again below TopMetal1.
proc route_markers_again {report_file} {
  drt::check_drc -output_file $report_file
  set file [open $report_file]
  set text [read $file]
  close $file
  set names {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    lappend names $name
  }
  set names [lsort -unique $names]
  if {[llength $names] == 0} {
    return
  }
  utl::info FLW 111 "routed again below TopMetal1: $names"
  set block [ord::get_db_block]
  global_route -start_incremental
  foreach name $names {
    odb::dbWire_destroy [[$block findNet $name] getWire]
    keep_nets_on_layers Metal2-Metal5 [get_nets $name]
  }
  global_route -end_incremental
  detailed_route -output_drc $report_file -droute_end_iter 64 -verbose 1
}
route_markers_again $reports/route_markers.rpt

# Timing on the extracted routes
repair_on_extracted_routes $route_setup_margin $hold_margin $extraction $route_limit_margin

# SRAM inputs on the routes, with buffers routed in by the incremental router
source flow/roif_top/sram_inputs.tcl
extract_parasitics {*}$extraction
write_spef $layout_dir/11_detail_route.spef
read_corner_spef $layout_dir/11_detail_route.spef $scenes
global_route -start_incremental
set added [repair_sram_inputs]
detailed_placement
global_route -end_incremental
if {$added} {
  detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1
}

# RoI hold pads, on the extracted routes
source flow/roif_top/roi_hold_pads.tcl
extract_parasitics {*}$extraction
write_spef $layout_dir/11_detail_route.spef
read_corner_spef $layout_dir/11_detail_route.spef $scenes
global_route -start_incremental
set trimmed [trim_roi_hold_pads]
detailed_placement
global_route -end_incremental
if {[llength $trimmed]} {
  detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1
}
route_markers_again $reports/route_markers_after_repair.rpt
set_thread_count 4

# Reports
utl::teeStringBegin
drt::check_drc -output_file $reports/route_drc.rpt
set drc_text [utl::teeStringEnd]
if {![regexp {check_drc: (\d+) violations} $drc_text -> violations]} {
  utl::error FLW 112 "no count of violations from check_drc"
}
set antennas [check_antennas -report_file $reports/route_antennas.rpt]
extract_parasitics {*}$extraction
write_spef $layout_dir/11_detail_route.spef
read_corner_spef $layout_dir/11_detail_route.spef $scenes
report_corner_slack $reports/route_slack.rpt $scenes
set out [open $reports/route_summary.rpt w]
puts $out "router_violations $violations"
puts $out "antenna_nets $antennas"
close $out
report_wire_length -summary > $reports/route_wire_length.rpt
if {$violations} {
  utl::warn FLW 110 "$violations routing violations left (see $reports/route_drc.rpt)"
}

save_stage 11_detail_route
