# Clock figures of the routed design, both levels as one: engine tap spread, insertion delay,
# skew and the share of hold buffers. Each figure is printed with PASS or FAIL; the exit code
# is 0 when all pass, 1 when one fails and 2 when one cannot be found.
source scripts/flat_design.tcl

set tap_spread_limit 0.150
set insertion_limit 5.1
# The 160 MHz grade's skew limit, which also meets the 137 MHz grade's 0.7 ns
set skew_limit 0.60
set hold_share_limit 10.0
set_propagated_clock [all_clocks]

set failed 0
proc judge {name value limit unit note} {
  global failed
  set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    set failed 1
  }
  puts [format "%-4s %-22s %9.3f %-3s (limit %s) %s" $verdict $name $value $unit $limit $note]
}

# Engine tap spread
# Late arrival at slow at the cells inside each engine that its clock pin drives, on the
# engine's own net of that name
set arrivals {}
foreach engine $engines {
  set inside [get_pins -quiet -of_objects [get_nets -quiet $engine/clk] -filter "direction == input"]
  set inside [lsearch -all -inline -glob [lmap pin $inside { get_full_name $pin }] $engine/*/*]
  if {[llength $inside] == 0} {
    fail_to_run "no cell inside $engine on its clock pin"
  }
  lappend arrivals [tcl::mathfunc::max {*}[lmap pin $inside { get_property [get_pins $pin] arrival_max_rise }]]
}
set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]

# Registers and SRAM clock pins of the core clock
set flops {}
set srams {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[string match RM_IHPSG13_* [get_property $cell ref_name]]} {
    lappend srams $pin
  } else {
    lappend flops $pin
  }
}
foreach engine [concat $engines [list {}]] {
  set inside [lsearch -all -glob [lmap pin $flops { get_full_name $pin }] [expr {$engine eq "" ? "*" : "$engine/*"}]]
  if {[llength $inside] == 0} {
    fail_to_run "no register of clk in [expr {$engine eq "" ? "the design" : $engine}]"
  }
}
if {[llength $srams] != 14} {
  fail_to_run "found [llength $srams] SRAM clock pins on clk, not 14"
}
set flop_late {}
foreach pin $flops {
  set late [get_property $pin arrival_max_rise]
  if {$late eq "" || $late > 1e10} {
    fail_to_run "no clock arrival at [get_full_name $pin]"
  }
  lappend flop_late [list $late [get_full_name $pin]]
}
set sram_late [lmap pin $srams { list [get_property $pin arrival_max_rise] [get_full_name $pin] }]
set flop_late [lsort -real -index 0 $flop_late]
set all_late [lsort -real -index 0 [concat $flop_late $sram_late]]
set latest [lindex $all_late end]
set flop_skew [expr {[lindex $flop_late end 0] - [lindex $flop_late 0 0]}]
set all_skew [expr {[lindex $all_late end 0] - [lindex $all_late 0 0]}]

# Hold buffers
# Cells that hold repair put in (named hold) and every delay cell, against all standard
# cells of both levels but fill
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach cell [get_cells -hierarchical *] {
  set ref [get_property $cell ref_name]
  if {[get_property $cell is_hierarchical] || [get_property $cell is_macro] ||
      [string match sg13g2_fill* $ref] || [string match sg13g2_decap* $ref]} continue
  set area [get_property $cell area]
  set cell_area [expr {$cell_area + $area}]
  set leaf [lindex [split [get_full_name $cell] /] end]
  if {[string match hold* $leaf] || [string match sg13g2_dlygate* $ref]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
if {$cell_area <= 0} {
  fail_to_run "no standard cell area"
}
set hold_share [expr {100.0 * $hold_area / $cell_area}]

puts "engines' clock inputs, late at slow: [join [lmap engine $engines value $arrivals { format "%s %.3f" $engine $value }] {, }] ns"
judge engine_tap_spread $spread $tap_spread_limit ns "at slow"
judge insertion_delay [lindex $latest 0] $insertion_limit ns "at slow, latest [lindex $latest 1]"
judge skew $all_skew $skew_limit ns "at slow over [llength $flops] registers and [llength $srams] SRAM clock pins"
puts [format "     %-22s %9.3f ns  (registers alone, %s to %s)" skew_registers $flop_skew \
  [lindex $flop_late 0 1] [lindex $flop_late end 1]]
set sram_late [lsort -real -index 0 $sram_late]
puts [format "     %-22s %9.3f to %.3f ns  (%s to %s)" sram_arrival [lindex $sram_late 0 0] [lindex $sram_late end 0] \
  [lindex $sram_late 0 1] [lindex $sram_late end 1]]
judge hold_buffer_share $hold_share $hold_share_limit % \
  [format "%d cells, %.0f of %.0f um2" $hold_count $hold_area $cell_area]
exit $failed
