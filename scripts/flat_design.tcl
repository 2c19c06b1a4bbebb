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

# Netlists
# The engine is linked from its own netlist, so no timing view of it is read.
set corners {slow fast}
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
set ::clock_tree_built 1
read_constraints $::env(CONSTRAINTS)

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
