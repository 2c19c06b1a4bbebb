# ECO 3 paths: setup and hold into the engines' reset copy and out of it, on the final
# report's extracted wires
source flow/common/setup.tcl
source flow/roif_top/settings.tcl

read_db $layout_dir/12_fill.odb
set engine_dir $::env(ENGINE_ABSTRACT)
read_corner_views $repair_corners [dict create slow [list $engine_dir/road_engine_slow.lib] \
  fast [list $engine_dir/road_engine_fast.lib]]
set ::clock_tree_built 1
read_constraints $::env(CONSTRAINTS) func
source flow/common/rc.tcl
read_corner_spef $layout_dir/12_fill.spef $repair_corners
set reports $layout_dir/reports

set copy {u_reset.engine_reset_release$_DFF_PP0_}
set ends [list [list into -to [get_pins "$copy/D"]] [list out_of -from [get_pins "$copy/CLK"]]]
set out [open $reports/eco_paths.rpt w]
foreach end $ends {
  lassign $end label option pins
  foreach kind {max min} {
    set paths [find_timing_paths $option $pins -path_delay $kind -group_path_count 1]
    if {![llength $paths]} {
      utl::error FLW 370 "no $kind path $label the engines' reset copy"
    }
    set path [lindex $paths 0]
    puts $out [format "%-8s %s %8.3f  %s -> %s" $label [expr {$kind eq "max" ? "setup" : "hold "}] \
      [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
}
close $out
report_checks -path_delay max -to [get_pins "$copy/D"] -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 3 > $reports/eco_setup_path.rpt
report_checks -path_delay min -to [get_pins "$copy/D"] -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 3 > $reports/eco_hold_path.rpt
