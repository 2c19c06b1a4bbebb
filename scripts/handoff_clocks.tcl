# Clocks of one integration SDC, loaded on the level's hand-off netlist: every *_io clock must
# have the period of its clock, and the core clock the grade's period. Exit 0 passes, 1 fails,
# 2 cannot run.
proc cannot_run {text} {
  puts "CANNOT RUN: $text"
  exit 2
}

foreach name {LIBERTY NETLIST TOP SDC CORE_CLOCK GRADE_PERIOD} {
  if {![info exists ::env($name)]} {
    cannot_run "$name is not set"
  }
}
foreach file [concat $::env(LIBERTY) [list $::env(NETLIST) $::env(SDC)]] {
  if {![file readable $file]} {
    cannot_run "no file $file"
  }
}

foreach library $::env(LIBERTY) {
  if {[catch {read_liberty $library} message]} {
    cannot_run "reading $library: $message"
  }
}
if {[catch {read_verilog $::env(NETLIST)} message] || [catch {link_design $::env(TOP)} message]} {
  cannot_run "linking $::env(TOP): $message"
}
if {[catch {read_sdc $::env(SDC)} message]} {
  cannot_run "reading $::env(SDC): $message"
}

set sdc [file tail $::env(SDC)]
set names [lmap clock [all_clocks] { get_name $clock }]
set core $::env(CORE_CLOCK)
if {$core ni $names || "${core}_io" ni $names} {
  cannot_run "$sdc has no $core or ${core}_io clock"
}
set failed 0
set core_period [get_property [get_clocks $core] period]
if {abs($core_period - $::env(GRADE_PERIOD)) > 1e-6} {
  puts [format "FAIL %s: %s has %.3f ns, the grade %.3f ns" $sdc $core $core_period $::env(GRADE_PERIOD)]
  set failed 1
}
foreach name [lsort $names] {
  if {![regexp {^(.+)_io$} $name -> base]} continue
  if {$base ni $names} {
    puts "FAIL $sdc: $name has no clock $base"
    set failed 1
    continue
  }
  set period [get_property [get_clocks $base] period]
  set io_period [get_property [get_clocks $name] period]
  if {abs($period - $io_period) > 1e-6} {
    puts [format "FAIL %s: %s %.3f ns, %s %.3f ns" $sdc $base $period $name $io_period]
    set failed 1
  } else {
    puts [format "  %s: %s and %s %.3f ns" $sdc $base $name $period]
  }
}
if {!$failed} {
  puts "PASS $sdc"
}
exit $failed
