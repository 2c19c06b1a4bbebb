# The core reset into the pattern tables, through the registers' clear arcs, on the flat routed
# design at one corner. A table macro's inputs may change only after clk edges, so no path may
# run from a reset pin to them without a clk register between, and every path from a clk
# register through a clear arc to them must meet the macro's setup (slow) or hold (fast).
# Exit 0 passes, 1 fails, 2 cannot run.
source scripts/flat_design.tcl

set_propagated_clock [all_clocks]
# OpenSTA leaves the clear and preset arcs out of timing unless told
set sta_preset_clear_arcs_enabled 1
set scene [lindex $corners 0]
set side [expr {$scene eq "slow" ? "max" : "min"}]
set check [expr {$scene eq "slow" ? "setup" : "hold"}]

set tables [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_256x64_c2_bm_bist" *u_lookup.u_table.u_macro]
if {[llength $tables] != 4} {
  fail_to_run "[llength $tables] pattern table macros, not 4"
}
set inputs [get_pins -of_objects $tables -filter "direction == input && (name =~ A_MEN || name =~ A_WEN || name =~ A_REN || name =~ A_ADDR* || name =~ A_DIN*)"]
if {[llength $inputs] != 4 * (3 + 8 + 64)} {
  fail_to_run "[llength $inputs] table inputs, not [expr {4 * 75}]"
}
puts "corner $scene, $check, [llength $inputs] pattern table inputs"

# Reset pins straight into the tables
set failed 0
set resets [get_ports {rst_n ring_rst_n}]
set direct [find_timing_paths -from $resets -to $inputs -unconstrained -path_delay $side -group_path_count 10 \
  -endpoint_path_count 1]
foreach path $direct {
  puts [format "FAIL %s reaches %s with no clk register between" \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  set failed 1
}

# Paths through a clear arc, from the register that launches the reset
# Every RESET_B pin in the engines is a through point, but for the registers behind the
# engine's idle term. Those reach the tables only through table_go (cfg_valid_q and the idle
# term), and a reset can change the idle term only from 0 to 1. cfg_valid_q is 1 only on a
# drained engine, whose idle term is already 1, so the term cannot move table_go then, and
# while cfg_valid_q is 0 it cannot move it at all. The table reset bench asserts that
# cfg_valid_q implies the idle term on every edge. Their worst path is printed, not judged.
set idle_cone {roi_valid_q u_fetch.slot_full u_fetch.fetch_active u_fetch.assigned u_fetch.full u_packer.open_records}
set clears {}
set idle_clears {}
foreach pin [get_pins -hierarchical */RESET_B] {
  set name [get_full_name $pin]
  if {![regexp {^u_engine[0-9]+/(.*)/RESET_B$} $name -> register]} continue
  regsub {(\[[0-9]+\])?\$.*$} $register {} register
  if {$register in $idle_cone} {
    lappend idle_clears $pin
  } else {
    lappend clears $pin
  }
}
if {![llength $clears] || [llength $idle_clears] != 4 * 9} {
  fail_to_run "[llength $clears] RESET_B pins in the engines, [llength $idle_clears] behind the idle term (not 36)"
}
proc worst_through {pins} {
  upvar side side
  upvar inputs inputs
  find_timing_paths -through $pins -to $inputs -path_delay $side -group_path_count 1 -sort_by_slack
}
set through [worst_through $clears]
if {![llength $through]} {
  puts "FAIL no timed path through the engines' clear arcs into the tables at $scene"
  set failed 1
} else {
  set path [lindex $through 0]
  set slack [get_property $path slack]
  puts [format "  worst %s through a clear arc %.3f ns: %s -> %s" $check $slack \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  if {$slack < 0} {
    puts "FAIL $check through a clear arc into the tables at $scene"
    set failed 1
  }
  report_checks -path_delay $side -through $clears -to $inputs -format full_clock_expanded -digits 3 \
    > $::env(FLAT_DIR)/reset_timing_$scene.rpt
}
set idle_paths [worst_through $idle_clears]
if {[llength $idle_paths]} {
  set path [lindex $idle_paths 0]
  puts [format "  behind the idle term, not judged: %s %.3f ns, %s -> %s" $check [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
if {!$failed} {
  puts "PASS reset into the pattern tables at $scene"
}
exit $failed
