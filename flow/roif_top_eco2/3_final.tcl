# ECO 2 database from the spliced DEF, saved under the top's final name, so that the top's
# final report, views and checks read it unchanged. Fill is release 1.6's.
source flow/common/setup.tcl
source flow/roif_top/settings.tcl
source flow/roif_top_eco2/settings.tcl

read_kit_lefs
read_lef $::env(ENGINE_ABSTRACT)/road_engine.lef
read_def $layout_dir/2_route.def
set reports $layout_dir/reports

global_connect
check_placement
check_macros
check_supplies

# Rules and antennas on the changed nets
utl::teeStringBegin
drt::check_drc -output_file $reports/eco_route_drc.rpt
set drc_text [utl::teeStringEnd]
if {![regexp {check_drc: (\d+) violations} $drc_text -> violations]} {
  utl::error FLW 340 "no count of violations from check_drc"
}
set antenna_nets [check_antennas -report_file $reports/eco_route_antennas.rpt]
set out [open $reports/eco_route_summary.rpt w]
puts $out "router_violations $violations"
puts $out "antenna_nets $antenna_nets"
close $out
if {$violations} {
  utl::error FLW 341 "$violations routing violations (see $reports/eco_route_drc.rpt)"
}

save_stage 12_fill
write_verilog $layout_dir/roif_top.v
