# Clock arrival at the ECO's new registers against their neighbours, at slow on the flat design
# Each new register is held to the kept registers of its unit (NEIGHBOURS maps a new unit to
# the kept unit that models it), and passes when its late arrival lies within SINK_MARGIN of
# their range. Exit 0 when all pass, 1 when one fails and 2 when the check cannot run.
source scripts/flat_design.tcl

set margin [expr {[info exists ::env(SINK_MARGIN)] ? $::env(SINK_MARGIN) : 0.05}]
foreach name {NEW_REGISTERS NEIGHBOURS} {
  if {![info exists ::env($name)]} {
    fail_to_run "$name is not set"
  }
}
set_propagated_clock [all_clocks]

proc late {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || $value > 1e10} {
    fail_to_run "no clock arrival at [get_full_name $pin]"
  }
  return $value
}

# New registers by unit
set file [open $::env(NEW_REGISTERS)]
set units {}
foreach line [split [read $file] \n] {
  set words [split $line " "]
  if {[lindex $words 0] ne "added" || ![string match sg13g2_sdf* [lindex $words 2]]} continue
  set name [string map {\\ {}} [lindex $words 1]]
  regsub {\.[^.]*$} $name {} unit
  dict lappend units $unit $name
}
close $file
if {[dict size $units] == 0} {
  fail_to_run "no new register in $::env(NEW_REGISTERS)"
}
set new_names [concat {*}[dict values $units]]

# Clock pins of every register of clk, by plain name
set clock_pin {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  dict set clock_pin [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]] $pin
}

set failed 0
puts [format "%-4s %-58s %8s %8s %8s" "" register "late ns" "min ns" "max ns"]
dict for {unit names} $units {
  set model_unit [expr {[dict exists $::env(NEIGHBOURS) $unit] ? [dict get $::env(NEIGHBOURS) $unit] : $unit}]
  set neighbours {}
  dict for {cell pin} $clock_pin {
    if {[string first $model_unit. $cell] != 0} continue
    if {[string first . [string range $cell [string length $model_unit.] end]] >= 0} continue
    if {$cell in $new_names} continue
    lappend neighbours [late $pin]
  }
  if {[llength $neighbours] == 0} {
    fail_to_run "no kept register of $model_unit"
  }
  set low [tcl::mathfunc::min {*}$neighbours]
  set high [tcl::mathfunc::max {*}$neighbours]
  foreach name $names {
    if {![dict exists $clock_pin $name]} {
      fail_to_run "no register $name on clk"
    }
    set value [late [dict get $clock_pin $name]]
    set verdict [expr {$value >= $low - $margin && $value <= $high + $margin ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
      set failed 1
    }
    puts [format "%-4s %-58s %8.3f %8.3f %8.3f" $verdict $name $value $low $high]
  }
  puts "     [llength $neighbours] kept registers of $model_unit, margin $margin ns"
}
exit $failed
