# Synthesis of one level: gatesyn tools/synth.tcl, with the settings in the environment
set top $env(TOP)
set out $env(SYNTH_DIR)
file mkdir $out
set_thread_count $env(THREADS)

# Libraries
# The standard cells come first because the first Liberty file sets the units.
read_liberty $env(STDCELL_LIB)
foreach lib $env(MACRO_LIBS) {
  read_liberty $lib
}
read_lef $env(TECH_LEF)
read_lef $env(STDCELL_LEF)
foreach lef $env(MACRO_LEFS) {
  read_lef $lef
}

# Cells
# Every flop must have a scan twin for the swap after the floorplan, so scan flops, latches
# and the gate without a test enable stay out of the netlist.
set_dont_use $env(DONT_USE)

# Registers as written
# Constant and equal registers stay, so that the register-level checks find them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources
set parameters {}
foreach word $env(PARAMETERS) {
  lappend parameters -parameter $word
}
set boxes {}
foreach box $env(BLACKBOXES) {
  lappend boxes -blackbox $box
}
read_rtl -top $top {*}$parameters {*}$boxes {*}$env(RTL_FILES)

# Constraints
read_sdc -read_dir $env(SIGNOFF_SDC_DIR) $env(SDC)

synthesize -stages $out/stages

# Reports
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_checks -path_count 5000 -format end > $out/endpoints.txt
report_wns > $out/wns.txt
report_check_types > $out/electrical.txt

# Worst paths by unit
# Names are flat, so a unit is the first instance name on a path's start and end.
proc unit {name} {
  if {[string first . $name] >= 0} {
    return [lindex [split $name .] 0]
  }
  set slash [string first / $name]
  if {$slash >= 0} {
    set instance [string range $name 0 [expr {$slash - 1}]]
    if {[string first \$ $instance] >= 0} {
      return "(level)"
    }
    return $instance
  }
  return "(port)"
}
set file [open $out/endpoints.txt]
set units {}
while {[gets $file line] >= 0} {
  if {![regexp {^Endpoint (\S+), slack (\S+), from (\S+)} $line -> end slack start]} continue
  set pair "[unit $start] -> [unit $end]"
  if {![dict exists $units $pair]} {
    dict set units $pair [list $slack 0 $end]
  }
  if {$slack < 0} {
    dict set units $pair [lreplace [dict get $units $pair] 1 1 [expr {[lindex [dict get $units $pair] 1] + 1}]]
  }
}
close $file
set file [open $out/units.txt w]
puts $file [format "%-48s %10s %8s  %s" "start unit -> end unit" "worst" "failing" "worst end"]
foreach {pair record} [lsort -stride 2 -real -index {1 0} $units] {
  puts $file [format "%-48s %10.3f %8d  %s" $pair {*}$record]
}
close $file

# Scan twins
# The swap after the floorplan needs a scan flop of the same kind for every register.
set kinds {}
foreach cell [all_registers -cells] {
  if {[get_property $cell is_macro]} continue
  dict incr kinds [get_property $cell ref_name]
}
set missing {}
set file [open $out/flops.txt w]
dict for {kind count} $kinds {
  set twin [regsub {^sg13g2_} $kind sg13g2_s]
  if {[string match sg13g2_sdf* $kind] || ![llength [get_lib_cells -quiet $twin]]} {
    lappend missing $kind
    set twin none
  }
  puts $file [format "%-20s %8d  %s" $kind $count $twin]
}
close $file
if {[llength $missing]} {
  puts stderr "Error: no scan twin for [join $missing {, }]"
  exit 1
}

write_netlist $out/$top.v
