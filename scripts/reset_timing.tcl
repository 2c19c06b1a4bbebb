# The core reset into the pattern tables, through the registers' clear arcs, on the flat routed
# design at one corner. The reset falls at any point of the cycle and a table macro's inputs
# may change only after clk edges, so no table input may hang on an engine register's
# asynchronous clear. Exit 0 passes, 1 fails, 2 cannot run.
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

set failed 0

# Engine registers with a clear
set clears {}
foreach pin [get_pins -hierarchical */RESET_B] {
  if {[regexp {^u_engine[0-9]+/} [get_full_name $pin]]} {
    lappend clears $pin
  }
}
if {![llength $clears]} {
  fail_to_run "no RESET_B pins in the engines"
}

# The clears' own paths, which must be found, or the clear arcs were not timed
if {![llength [find_timing_paths -through $clears -unconstrained -path_delay $side -group_path_count 1]]} {
  fail_to_run "no path through the engines' clears: the clear arcs were not timed"
}

# No table input may hang on an engine register's clear
set through [find_timing_paths -through $clears -to $inputs -unconstrained -path_delay $side \
  -group_path_count 10 -endpoint_path_count 1]
foreach path $through {
  puts [format "FAIL %s reaches %s through an engine register's clear" \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  set failed 1
}
if {$failed} {
  exit 1
}

# The table-side input registers, which take the reset on an edge or none: their setup slack
# into the tables is what a register made metastable by a falling reset has to resolve
set table_side {}
foreach pin [get_pins -hierarchical */CLK] {
  if {[regexp {^u_engine[0-9]+/(table_hit_q|table_cfg_q|table_roi_q|u_fetch\.table_busy_q|hit_fields_q|cfg_write_q|cfg_addr_q|cfg_wdata_q)(\[[0-9]+\])?\$} \
      [get_full_name $pin]]} {
    lappend table_side $pin
  }
}
if {[llength $table_side] != 4 * (1 + 1 + 1 + 1 + 20 + 1 + 8 + 64)} {
  fail_to_run "[llength $table_side] table-side input registers, not [expr {4 * 97}]"
}
set side_paths [find_timing_paths -from $table_side -to $inputs -path_delay $side -group_path_count 1 -sort_by_slack]
if {![llength $side_paths]} {
  fail_to_run "no path from the table-side input registers into the tables"
}
set path [lindex $side_paths 0]
puts [format "  table-side registers into the tables: %s %.3f ns, %s -> %s" $check [get_property $path slack] \
  [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]

puts "PASS reset into the pattern tables at $scene"
exit 0
