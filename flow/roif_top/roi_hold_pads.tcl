# RoI hold pads on the extracted routes
# The hold repairs ahead of routing pad the RoI inputs for estimated wires. On the extracted
# routes much of that pad is not needed, while every pad costs setup in the 1.5 ns that the
# port leaves inside the block. Each pad steps down roi_pad_ladder, and goes at its end,
# while hold at fast keeps roi_pad_reserve above the hold margin. Returns the nets whose
# cells changed; the caller routes them again.
proc register_hold_slack {pin} {
  expr {min([get_property $pin slack_min_rise], [get_property $pin slack_min_fall])}
}

proc trim_roi_hold_pads {} {
  global hold_margin roi_pad_reserve roi_pad_ladder
  set floor [expr {$hold_margin + $roi_pad_reserve}]
  set changed_nets {}
  set resized 0
  set removed {}
  foreach port [get_ports roi_in_* -filter "direction == input"] {
    # The chain of single buffers from the pin to its register
    set net [get_nets -of_objects $port]
    set chain_nets [list [get_full_name $net]]
    set pads {}
    set register_pin ""
    while {$register_pin eq ""} {
      set loads [get_pins -of_objects $net -filter "direction == input"]
      if {[llength $loads] != 1} {
        utl::error FLW 150 "[get_full_name $port]: [llength $loads] loads on [get_full_name $net], not one"
      }
      set cell [get_cells -of_objects $loads]
      if {[string match sg13g2_sdf* [get_property $cell ref_name]]} {
        set register_pin $loads
        break
      }
      set outputs [get_pins -of_objects $cell -filter "direction == output"]
      if {[llength $outputs] != 1} {
        utl::error FLW 151 "[get_full_name $cell] on [get_full_name $port]'s path is not a buffer"
      }
      if {[string match hold* [get_full_name $cell]]} {
        lappend pads $cell
      }
      set net [get_nets -of_objects $outputs]
      lappend chain_nets [get_full_name $net]
    }

    # Each pad down the ladder while hold allows, then out if it still allows
    set touched 0
    foreach pad $pads {
      set master [get_property $pad ref_name]
      set step [lsearch $roi_pad_ladder $master]
      foreach smaller [lrange $roi_pad_ladder [expr {$step + 1}] end] {
        if {$step < 0} break
        replace_cell $pad $smaller
        if {[register_hold_slack $register_pin] < $floor} {
          replace_cell $pad $master
          break
        }
        set master $smaller
        incr resized
        set touched 1
      }
      if {$master eq [lindex $roi_pad_ladder end] && [register_hold_slack $register_pin] - \
          ([get_property [get_pins -of_objects $pad -filter "direction == output"] arrival_min] - \
           [get_property [get_pins -of_objects $pad -filter "direction == input"] arrival_min]) >= $floor} {
        lappend removed [get_full_name $pad]
        set touched 1
      }
    }
    if {$touched} {
      lappend changed_nets {*}$chain_nets
    }
  }
  utl::info FLW 152 "RoI inputs: $resized steps down to smaller hold pads, [llength $removed] pads removed"
  if {[llength $removed]} {
    remove_buffers {*}$removed
  }
  set block [ord::get_db_block]
  foreach name [lsort -unique $changed_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return [lsort -unique $changed_nets]
}
