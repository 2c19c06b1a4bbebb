# ECO 3 connections on the routed top of release 1.7
# The engines' reset copy takes the core reset on its D pin and its RESET_B moves to the
# constant-high net that fed D, and REVISION goes from 0x01 to 0x02. No cell is added, moved or
# resized, and no spare is used.
source flow/common/setup.tcl
source flow/roif_top/settings.tcl

read_db $::env(START_DATABASE)
set block [ord::get_db_block]
set reports $layout_dir/reports

proc escaped {name} {
  string map [list "\[" "\\\[" "\]" "\\\]"] $name
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [escaped $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 360 "no instance $name"
  }
  return $inst
}

proc pin_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 361 "[$inst getName] has no pin $pin"
  }
  return $iterm
}

proc net_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    utl::error FLW 362 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is on no net"
  }
  return $net
}

# Driver of a net, followed back through buffers and inverters to the cell that makes the
# signal, with the count of inversions on the way
proc source_of {net} {
  set inversions 0
  for {set step 0} {$step < 20} {incr step} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_inv_} $master]} {
      incr inversions
    } elseif {![regexp {^sg13g2_buf_} $master]} {
      return [list [$inst getName] $master $inversions]
    }
    set net [net_of [pin_of $inst A]]
  }
  return ""
}

set changed_nets {}
set record {}
set joined_pins {}

proc move_pin {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::changed_nets [$old getName] 1
    set net_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $net_held
  }
  $iterm connect $net
  $inst setDoNotTouch $held
  dict set ::changed_nets [$net getName] 1
  lappend ::joined_pins $iterm
  lappend ::record [list [$inst getName] [[$iterm getMTerm] getName] \
    [expr {$old eq "NULL" ? "-" : [$old getName]}] [$net getName]]
}

# Engines' reset copy
# D sits on a buffered tie-high and RESET_B on a branch of the core reset, whose source is the
# core reset's test mux. The two pins trade nets, so no net gains or loses a sink.
set copy [find_inst {u_reset.engine_reset_release$_DFF_PP0_}]
set data_pin [pin_of $copy D]
set reset_pin [pin_of $copy RESET_B]
set high_net [net_of $data_pin]
set core_reset_net [net_of $reset_pin]
set high_source [source_of $high_net]
set reset_source [source_of $core_reset_net]
set high_kind [lindex $high_source 1]:[expr {[lindex $high_source 2] % 2}]
if {$high_kind ni {sg13g2_tiehi:0 sg13g2_tielo:1}} {
  utl::error FLW 363 "[$copy getName]/D is not on a constant high: $high_source"
}
set core_stage [pin_of [find_inst {u_reset.u_core_reset.stage3$_DFF_PN0_}] Q]
set reset_inputs {}
if {$reset_source ne ""} {
  foreach iterm [[find_inst [lindex $reset_source 0]] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend reset_inputs [[$iterm getNet] getName]
    }
  }
}
if {[[net_of $core_stage] getName] ni $reset_inputs} {
  utl::error FLW 364 "[$copy getName]/RESET_B is not on the core reset: $reset_source"
}
utl::info FLW 365 "[$copy getName]: D on [$high_net getName] from $high_source, RESET_B on [$core_reset_net getName] from $reset_source"
move_pin $data_pin $core_reset_net
move_pin $reset_pin $high_net

# Revision bits
# Each bit's read net moves to the tie cell of its new value, and the tie cell that it leaves
# keeps a net of its own.
foreach {bit value} {0 0 1 1} {
  set prefix "u_ring.u_register_file.gen_revision\[$bit\].u_bit"
  set high [pin_of [find_inst $prefix.u_high] L_HI]
  set low [pin_of [find_inst $prefix.u_low] L_LO]
  if {$value} {
    set from $low
    set to $high
  } else {
    set from $high
    set to $low
  }
  set net [net_of $from]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0} {
    utl::error FLW 366 "revision bit $bit already reads $value"
  }
  set old [$to getNet]
  set from_inst [$from getInst]
  $from_inst setDoNotTouch 0
  $from disconnect
  move_pin $to $net
  set parked [odb::dbNet_create $block "eco3_revision_${bit}_[expr {$value ? "low" : "high"}]"]
  $from connect $parked
  $from_inst setDoNotTouch 1
  if {$old ne "NULL" && [llength [$old getITerms]] == 0} {
    dict unset changed_nets [$old getName]
    odb::dbNet_destroy $old
  }
  utl::info FLW 367 "revision bit $bit: [$net getName] now reads $value"
}

# Wires over the joined pins
# A pin that had no net may lie under another net's wires, which would shut the router out of
# it, so every net with a wire shape over a joined pin on Metal1 or Metal2 is routed again too.
set joined_boxes {}
foreach iterm $joined_pins {
  set box [$iterm getBBox]
  lappend joined_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set shape [odb::new_dbShape]
set walker [odb::new_dbWireShapeItr]
set covering {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed_nets [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      set layer [[[$shape getTechVia] getBottomLayer] getName]
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    if {$layer ni {Metal1 Metal2}} continue
    foreach box $joined_boxes {
      lassign $box x0 y0 x1 y1
      if {[$shape xMin] < $x1 && [$shape xMax] > $x0 && [$shape yMin] < $y1 && [$shape yMax] > $y0} {
        dict set covering [$net getName] 1
      }
    }
  }
}
foreach name [dict keys $covering] {
  dict set changed_nets $name 1
}
utl::info FLW 369 "[dict size $covering] nets with wires over the joined pins: [dict keys $covering]"

# Nets for the router and the record
set out [open $reports/eco_changed_nets.txt w]
foreach name [lsort [dict keys $changed_nets]] {
  if {[$block findNet [escaped $name]] ne "NULL"} {
    puts $out $name
  }
}
close $out
set out [open $reports/eco_connections.rpt w]
puts $out "instance pin old_net new_net"
foreach entry $record {
  puts $out [join $entry " "]
}
close $out
utl::info FLW 368 "[llength $record] pins moved, [dict size $changed_nets] nets changed"

global_connect
check_supplies
save_stage 1_connect
