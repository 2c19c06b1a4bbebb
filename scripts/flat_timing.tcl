# Flat timing of the routed design across both levels, at the slow and fast corners with the
# constraints' 5% on-chip variation: setup and hold WNS and TNS, and every failing path
# between an engine and the spine. The exit code is 0 when all is met, 1 when a check fails
# and 2 when the timing cannot be run.
source scripts/flat_design.tcl

set_propagated_clock [all_clocks]
set reports $::env(FLAT_DIR)

# Side of a path end: an engine, the spine, or a port
proc side_of {pin} {
  set name [get_full_name $pin]
  if {[regexp {^(u_engine[0-9]+)/} $name -> engine]} {
    return $engine
  }
  if {[get_property $pin is_port]} {
    return port
  }
  return spine
}

set failed 0
set summary {}
set boundary {}
foreach scene $corners {
  foreach {check side} {setup max hold min} {
    set worst [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -sort_by_slack]
    if {[llength $worst] == 0} {
      fail_to_run "no $check path at $scene"
    }
    set wns [tcl::mathfunc::min {*}[lmap path $worst { get_property $path slack }]]
    set tns 0.0
    set count 0
    foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max 0] {
      set slack [get_property $path slack]
      set tns [expr {$tns + $slack}]
      incr count
      set from [side_of [get_property $path startpoint]]
      set to [side_of [get_property $path endpoint]]
      if {($from eq "spine" && [string match u_engine* $to]) ||
          ([string match u_engine* $from] && $to eq "spine")} {
        lappend boundary [list $scene $check $slack [get_full_name [get_property $path startpoint]] \
          [get_full_name [get_property $path endpoint]]]
      }
    }
    if {$wns < 0} {
      set failed 1
    }
    lappend summary [list $scene $check $wns $tns $count]
  }

  # Worst boundary paths, met or not, through the engines' pins
  foreach {check side} {setup max hold min} {
    foreach {direction filter} {engine_to_spine output spine_to_engine input} {
      set pins [get_pins -of_objects [get_cells $engines] -filter "direction == $filter"]
      set paths [find_timing_paths -through $pins -path_delay $side -scenes $scene \
        -group_path_count 1 -sort_by_slack]
      set slack [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
      dict set worst_boundary $scene $check $direction $slack
    }
  }
}

set corner [lindex $corners 0]
set out [open $reports/flat_timing_$corner.rpt w]
foreach channel [list stdout $out] {
  puts $channel [format "%-6s %-6s %10s %12s %8s" corner check "WNS ns" "TNS ns" failing]
  foreach line $summary {
    puts $channel [format "%-6s %-6s %10.3f %12.3f %8d" {*}$line]
  }
  puts $channel ""
  puts $channel "worst paths through the engines' pins, ns:"
  dict for {scene checks} $worst_boundary {
    dict for {check directions} $checks {
      puts $channel [format "  %-6s %-6s engine to spine %8s, spine to engine %8s" $scene $check \
        [dict get $directions engine_to_spine] [dict get $directions spine_to_engine]]
    }
  }
  puts $channel ""
  puts $channel "failing paths between an engine and the spine: [llength $boundary]"
  foreach line $boundary {
    puts $channel [format "  %-5s %-5s %8.3f %s -> %s" {*}$line]
  }
}
close $out
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -digits 3 > $reports/flat_setup_paths_$corner.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -digits 3 > $reports/flat_hold_paths_$corner.rpt
puts [expr {$failed ? "FLAT TIMING FAIL" : "FLAT TIMING PASS"}]
exit $failed
