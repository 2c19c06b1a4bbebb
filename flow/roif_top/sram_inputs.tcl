# SRAM inputs held to their slew limit
# The SRAMs' timing views give the slew limit (0.595 ns at slow) on each bus as a whole, which
# the repairs do not read. Inputs that switch slower than sram_input_slew at slow get buffers
# beside the SRAM, one for each 8 pins that share a net. Tied inputs count as well where a
# buffer drives them: the timer gives a constant no edge, so their nets are never repaired,
# but sign-off reads the edge of their drivers, such as a buffer of 1x driving a byte mask and
# resets over 0.1 pF. Such a net counts as slow when it loads its buffer with more than
# sram_tied_load for each unit of drive. A net that such a buffer drives already is left as it is.
proc repair_sram_inputs {} {
  global sram_input_slew sram_input_buffer sram_tied_load
  set added 0
  foreach cell [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] {
    set inst [sta::sta_to_db_inst $cell]
    set slow {}
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin is_clock]} continue
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} continue
      set driver [get_pins -of_objects $net -filter "direction == output"]
      if {[string match sram_input* [get_full_name $driver]]} continue
      set slew 0.0
      foreach end [concat [list $pin] $driver] {
        set slew [tcl::mathfunc::max $slew [get_property $end slew_max_rise] [get_property $end slew_max_fall]]
      }
      set heavy 0
      set driver_cell [get_cells -of_objects $driver]
      if {[sta::pin_sim_logic_value $pin] in {0 1} && [get_property $driver_cell is_buffer] &&
          [regexp {_(\d+)$} [get_property $driver_cell ref_name] -> drive]} {
        set heavy [expr {[get_property $net capacitance] > $drive * $sram_tied_load}]
      }
      if {$slew > $sram_input_slew || $heavy} {
        set iterm [$inst findITerm [get_property $pin name]]
        dict lappend slow [get_full_name $net] [list {*}[lrange [$iterm getAvgXY] 1 2] $pin]
      }
    }
    dict for {net pins} $slow {
      set pins [lsort -integer -index 0 $pins]
      for {set first 0} {$first < [llength $pins]} {incr first 8} {
        set part [lrange $pins $first [expr {$first + 7}]]
        set x [expr {[tcl::mathop::+ 0 {*}[lmap item $part { lindex $item 0 }]] / [llength $part]}]
        set y [lindex $part 0 1]
        insert_buffer -buffer_cell $sram_input_buffer -load_pins [lmap item $part { lindex $item 2 }] \
          -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
          -buffer_name sram_input -net_name sram_input
        incr added
      }
    }
  }
  utl::info FLW 130 "$added buffers ahead of tied SRAM inputs and those slower than $sram_input_slew ns"
  return $added
}
