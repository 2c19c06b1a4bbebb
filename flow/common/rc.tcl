# Wire values for estimates, and extracted parasitics for each corner
# Signals mostly run on Metal2 and Metal3, the clock on Metal4 and Metal5. Placement and the
# clock trees estimate wires from these layers of the technology LEF.
set_wire_rc -signal -layers {Metal2 Metal3}
set_wire_rc -clock -layers {Metal4 Metal5}

# Fitted estimates for the repairs behind the clock tree
# The LEF gives the metals only an edge capacitance, so its estimates put a wire's load at
# about half of what extraction finds, and read the worst endpoints of release 1.0 0.5 ns
# earlier than sign-off did. The repairs behind the tree take capacitance from the platform's
# fitted values instead, and resistance from the LEF, whose via values sign-off uses too.
# Sign-off extracts with the flow's rules and then reads capacitance 12% over nominal at slow
# and 12% under at fast, so each corner's values are scaled alike. The top's clock takes the
# same values from its tree on: on the LEF's, its trees below the taps came out 0.29 ns later
# than the engines' registers once extracted (release 1.1, at slow), so the balance of the
# groups against the engines held only at placement. The engine's own tree keeps the LEF's.
source flow/common/corner_spef.tcl

proc use_fitted_rc {} {
  global platform_dir rc_capacitance_scale corner_libraries
  set file [open $platform_dir/setRC.tcl]
  set fitted [regexp -all -inline -line {^set_layer_rc -layer (\S+) .*-capacitance (\S+)} [read $file]]
  close $file
  if {[llength $fitted] < 15} {
    utl::error FLW 8 "fewer than five fitted layers in $platform_dir/setRC.tcl"
  }
  set tech [ord::get_db_tech]
  foreach corner [array names corner_libraries] {
    set scale [dict get $rc_capacitance_scale $corner]
    foreach {line name capacitance} $fitted {
      set layer [$tech findLayer $name]
      set resistance [expr {[$layer getResistance] / [ord::dbu_to_microns [$layer getWidth]] / 1000.0}]
      set_layer_rc -layer $name -resistance $resistance -capacitance [expr {$capacitance * $scale}] \
        -corner $corner
    }
    foreach layer [$tech getLayers] {
      if {[$layer getType] eq "CUT" && [$layer getResistance] > 0} {
        set_layer_rc -via [$layer getName] -resistance [expr {[$layer getResistance] / 1000.0}] \
          -corner $corner
      }
    }
    set_wire_rc -signal -layers {Metal2 Metal3} -corner $corner
    set_wire_rc -clock -layers {Metal4 Metal5} -corner $corner
  }
}
