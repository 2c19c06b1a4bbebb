# ECO 2 paths: setup and hold through the changed nets, on the final report's extracted wires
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

# The term's nets, from the mux's output to the inverter that feeds the changed net's loads
set file [open $reports/eco_changed_nets.txt]
set nets [lsearch -all -inline -regexp [split [read $file] \n] {^eco2_term}]
close $file
if {![llength $nets]} {
  utl::error FLW 350 "no term nets in $reports/eco_changed_nets.txt"
}
set out [open $reports/eco_paths.rpt w]
foreach net $nets {
  foreach kind {max min} {
    set paths [find_timing_paths -through [get_nets $net] -path_delay $kind -group_path_count 1]
    if {![llength $paths]} {
      utl::error FLW 351 "no $kind path through $net"
    }
    set path [lindex $paths 0]
    puts $out [format "%-28s %s %8.3f  %s -> %s" $net [expr {$kind eq "max" ? "setup" : "hold "}] \
      [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
}
close $out
report_checks -path_delay max -through [get_nets [lindex $nets 0]] -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 3 > $reports/eco_setup_path.rpt
report_checks -path_delay min -through [get_nets [lindex $nets 0]] -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 3 > $reports/eco_hold_path.rpt
