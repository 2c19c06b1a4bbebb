# RoI hold pads on the extracted routes
# The hold repairs ahead of routing pad the RoI inputs for estimated wires. On the extracted
# routes much of that pad is not needed, while every pad costs setup in the 1.5 ns that the
# port leaves inside the block. Each pad steps down roi_pad_ladder, and goes at its end,
# while hold at fast keeps roi_pad_reserve above the hold margin. Returns the nets whose
# cells changed; the caller routes them again.
proc register_hold_slack {pin} {
  expr {min([get_property $pin slack_min_rise], [get_property $pin slack_min_fall])}
}

# The hold pads in front of a register's data pin: back through buffers of one load and the
# valid mask's AND gate, to the port or to a net with other loads
proc roi_pads_behind {data_pin} {
  set pads {}
  set nets {}
  set pending [list $data_pin]
  while {[llength $pending]} {
    set pending [lassign $pending pin]
    set net [get_nets -of_objects $pin]
    lappend nets [get_full_name $net]
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} continue
    if {[llength [get_pins -of_objects $net -filter "direction == input"]] != 1} continue
    set cell [get_cells -of_objects $drivers]
    set master [get_property $cell ref_name]
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    if {[regexp {^sg13g2_(buf|dlygate)} $master] && [llength $inputs] == 1} {
      if {[string match hold* [get_full_name $cell]]} {
        lappend pads $cell
      }
      lappend pending $inputs
    } elseif {[string match sg13g2_and2_* $master]} {
      lappend pending {*}$inputs
    }
  }
  list $pads $nets
}

proc trim_roi_hold_pads {} {
  global hold_margin roi_pad_reserve roi_pad_ladder
  set floor [expr {$hold_margin + $roi_pad_reserve}]
  set registers [get_cells {u_dispatch.u_input.in_data_q* u_dispatch.u_input.in_valid_q*}]
  if {[llength $registers] != 49} {
    utl::error FLW 150 "[llength $registers] RoI input registers, not 49"
  }
  set changed_nets {}
  set resized 0
  set removed {}
  foreach register $registers {
    set data_pin [get_pins -of_objects $register -filter "name == D"]
    lassign [roi_pads_behind $data_pin] pads nets

    # Each pad down the ladder while hold allows, then out if it still allows
    set touched 0
    foreach pad $pads {
      set master [get_property $pad ref_name]
      set step [lsearch $roi_pad_ladder $master]
      if {$step < 0} continue
      foreach smaller [lrange $roi_pad_ladder [expr {$step + 1}] end] {
        replace_cell $pad $smaller
        if {[register_hold_slack $data_pin] < $floor} {
          replace_cell $pad $master
          break
        }
        set master $smaller
        incr resized
        set touched 1
      }
      set delay [expr {[get_property [get_pins -of_objects $pad -filter "direction == output"] arrival_min] - \
        [get_property [get_pins -of_objects $pad -filter "direction == input"] arrival_min]}]
      if {$master eq [lindex $roi_pad_ladder end] && [register_hold_slack $data_pin] - $delay >= $floor} {
        lappend removed [get_full_name $pad]
        set touched 1
      }
    }
    if {$touched} {
      lappend changed_nets {*}$nets
    }
  }
  utl::info FLW 152 "RoI inputs: $resized steps down to smaller hold pads, [llength $removed] pads removed"
  set removed [lsort -unique $removed]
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
