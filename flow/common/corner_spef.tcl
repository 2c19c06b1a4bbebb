# Parasitics of a corner from one nominal SPEF
# The extraction rules give nominal values only, and sign-off reads capacitance 12% over them
# at slow and 12% under at fast.
set rc_capacitance_scale {slow 1.12 typ 1.0 fast 0.88}

# Extracted parasitics for each scene, from one nominal SPEF
# A copy with the corner's capacitance unit goes beside the file. A scene of another mode, such
# as shift_fast, gets no parasitics from its corner's file and reads the copy itself.
proc read_corner_spef {spef scenes} {
  global rc_capacitance_scale
  foreach scene $scenes {
    if {![regexp {(slow|typ|fast)$} $scene corner]} {
      utl::error FLW 12 "scene $scene names no corner"
    }
    set corner_spef [file rootname $spef]_$corner.spef
    if {![info exists written($corner)]} {
      write_corner_spef $spef $corner_spef [dict get $rc_capacitance_scale $corner]
      set written($corner) 1
    }
    read_spef -corner $scene $corner_spef
  }
}

proc write_corner_spef {spef corner_spef scale} {
  set in [open $spef]
  set out [open $corner_spef w]
  while {[gets $in line] >= 0} {
    if {[string match {\*C_UNIT *} $line]} {
      break
    }
    puts $out $line
  }
  if {![regexp {^\*C_UNIT\s+1\s+PF\s*$} $line]} {
    close $in
    close $out
    utl::error FLW 9 "$spef gives no capacitance unit of 1 PF ('$line')"
  }
  puts $out "*C_UNIT $scale PF"
  fcopy $in $out
  close $in
  close $out
}
