# Both levels as one design, at the slow and fast corners, for clock_metrics.tcl and
# flat_timing.tcl: each level's routed netlist, the top's parasitics and each engine's own by
# instance, and the top's functional constraints as sign-off reads them.

proc fail_to_run {text} {
  puts "CANNOT RUN: $text"
  exit 2
}

foreach name {FLAT_DIR TOP_NETLIST TOP_SPEF ENGINE_NETLIST ENGINE_SPEF CONSTRAINTS} {
  if {![info exists ::env($name)]} {
    fail_to_run "$name is not set"
  }
}
foreach name {TOP_NETLIST TOP_SPEF ENGINE_NETLIST ENGINE_SPEF CONSTRAINTS} {
  if {![file readable $::env($name)]} {
    fail_to_run "no file $::env($name) ($name)"
  }
}
set ::env(LAYOUT_DIR) $::env(FLAT_DIR)
source flow/common/setup.tcl

# One corner a session, as at sign-off: with two loaded, the constraints' reference register
# is chosen for both at once.
if {![info exists ::env(FLAT_CORNER)] || $::env(FLAT_CORNER) ni {slow fast}} {
  fail_to_run "FLAT_CORNER is not slow or fast"
}
set corners [list $::env(FLAT_CORNER)]

# Netlists
# The engine is linked from its own netlist, so no timing view of it is read.
read_corner_views $corners
read_verilog $::env(ENGINE_NETLIST)
read_verilog $::env(TOP_NETLIST)
if {[catch {link_design roif_top} message]} {
  fail_to_run "link: $message"
}
set engines [lsort [lmap cell [get_cells -filter "ref_name == road_engine" *] { get_full_name $cell }]]
if {[llength $engines] != 4} {
  fail_to_run "the top holds [llength $engines] engines, not 4"
}

# Parasitics
# A net that neither file covers would be timed without wires, so the count of nets left
# without parasitics stops the run.
# Each corner reads a copy of the nominal files with sign-off's capacitance scale.
source flow/common/corner_spef.tcl
utl::teeStringBegin
foreach corner $corners {
  set scale [dict get $rc_capacitance_scale $corner]
  set top_spef $::env(FLAT_DIR)/roif_top_$corner.spef
  set engine_spef $::env(FLAT_DIR)/road_engine_$corner.spef
  write_corner_spef $::env(TOP_SPEF) $top_spef $scale
  write_corner_spef $::env(ENGINE_SPEF) $engine_spef $scale
  read_spef -corner $corner $top_spef
  foreach engine $engines {
    read_spef -corner $corner -path $engine $engine_spef
  }
}
set messages [utl::teeStringEnd]
if {[regexp -nocase {error} $messages]} {
  fail_to_run "reading the parasitics: [lindex [split $messages \n] 0]"
}

# Constraints
# Port budgets count from the mean clock arrival at the level's own registers. At the top's
# sign-off the engines are timing views, so that mean leaves out their 11,600 registers, which
# the flat design would count in. The copy read here takes its reference register from the
# top's own registers alone, the one nearest their mean at the loaded corner.
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
proc at_mean_arrival {clock_name} {
  set_propagated_clock [all_clocks]
  set pins {}
  foreach pin [all_registers -clock $clock_name -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {[string match u_engine*/* $name]} continue
    if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set late [get_property $pin arrival_max_rise]
    if {$late eq "" || $late > 1e10} {
      fail_to_run "no clock arrival at $name"
    }
    lappend pins [list $late $name]
  }
  if {[llength $pins] == 0} {
    fail_to_run "no register of $clock_name outside the engines"
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap item $pins { lindex $item 0 }]] / [llength $pins]}]
  set ranked [lsort -real -index 0 [lmap item $pins {
    list [expr {abs([lindex $item 0] - $mean)}] [lindex $item 1]
  }]]
  set reference [lindex $ranked 0 1]
  puts [format "reference: %s, mean of %d top registers %.3f ns, nearest %s" $clock_name \
    [llength $pins] $mean $reference]
  list -clock $clock_name -reference_pin [get_pins $reference]
}
set constraints_copy $::env(FLAT_DIR)/constraints_[lindex $corners 0].sdc
set in [open $::env(CONSTRAINTS)]
set text [read $in]
close $in
set sourced [regsub -all -line {^source /opt/signoff/sdc\.tcl$} $text "" text]
if {$sourced != 1} {
  fail_to_run "$::env(CONSTRAINTS) does not source sign-off's SDC procedures once"
}
set out [open $constraints_copy w]
puts -nonewline $out $text
close $out
read_constraints $constraints_copy

# Every driver with a load must have its parasitics. A macro output that the design leaves
# open (the descriptor queue's unused upper bits) has no wire, which is right.
utl::teeStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::teeStringEnd]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> count]} {
  fail_to_run "no count of drivers without parasitics in: $annotation"
}
set missing {}
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+/\S+)\s*$} $line -> name]} continue
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  fail_to_run "[llength $missing] loaded drivers have no parasitics, such as [lindex $missing 0]"
}
utl::info FLT 1 "parasitics on every loaded driver; $count unloaded drivers without"

# Wrong-input cases of the tests change the design here
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  puts "case: $::env(CASE)"
  source $::env(CASE)
}
