# ECO 2 connections on the routed top of release 1.6
# Only spare cells, the revision ties and nets change. The derived list gives the revision
# ties to move and, for each changed net, the product of base nets that the new logic ORs in.
source flow/common/setup.tcl
source flow/roif_top/settings.tcl
source flow/roif_top_eco2/settings.tcl

read_db $::env(START_DATABASE)
source $::env(CONNECTIONS)
set block [ord::get_db_block]
set reports $layout_dir/reports

proc escaped {name} {
  string map [list "\[" "\\\[" "\]" "\\\]"] $name
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [escaped $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 300 "no instance $name"
  }
  return $inst
}

proc pin_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 301 "[$inst getName] has no pin $pin"
  }
  return $iterm
}

proc um {value} {
  ord::dbu_to_microns $value
}

proc pin_xy {iterm} {
  lrange [$iterm getAvgXY] 1 2
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc signal_sinks {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc driver_master {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[[$iterm getInst] getMaster] getName]
    }
  }
  return ""
}

# Changes, kept for the router and the record
set changed_nets {}
set record {}

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::changed_nets [$net getName] 1
  }
}

# Spares and revision ties are held from repair, so each pin is freed while it is joined
proc join_pin {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  touch $old
  if {$old ne "NULL"} {
    set net_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $net_held
  }
  $iterm connect $net
  $inst setDoNotTouch $held
  touch $net
  lappend ::record [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [expr {$old eq "NULL" ? "-" : [$old getName]}] [$net getName]]
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    utl::error FLW 302 "cannot create net $name: the name is taken"
  }
  return $net
}

# Spares
# A spare is free while every input is on a tie net and its output drives nothing.
set spares {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_g(\d+)_([a-z0-9]+)_(\d+)$} [$inst getName] -> group function index]} continue
  dict set spares [$inst getName] [list $inst $group $function]
}
utl::info FLW 303 "[dict size $spares] spare cells"

proc is_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && [signal_sinks $net] > 0} {
        return 0
      }
    } elseif {![regexp {^sg13g2_tie(lo|hi)$} [driver_master $net]]} {
      return 0
    }
  }
  return 1
}

proc free_spares {function} {
  set found {}
  dict for {name entry} $::spares {
    lassign $entry inst group kind
    if {$kind eq $function && [is_free $inst]} {
      lappend found $inst
    }
  }
  return $found
}

proc nearest_spare {function point} {
  set best {}
  foreach inst [free_spares $function] {
    set box [$inst getBBox]
    set centre [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    set gap [distance $centre $point]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $inst]
    }
  }
  if {$best eq ""} {
    utl::error FLW 304 "no free $function spare"
  }
  return [lindex $best 1]
}

proc group_of {inst} {
  lindex [dict get $::spares [$inst getName]] 1
}

# Revision ties
foreach move $eco_tie_moves {
  lassign $move bit net_name from_name from_pin to_name to_pin
  set from [pin_of [find_inst $from_name] $from_pin]
  set to [pin_of [find_inst $to_name] $to_pin]
  set net [$from getNet]
  if {$net eq "NULL" || [signal_sinks $net] == 0} {
    utl::error FLW 305 "revision bit $bit: $from_name drives no load"
  }
  set spare_net [$to getNet]
  if {$spare_net ne "NULL" && [signal_sinks $spare_net] > 0} {
    utl::error FLW 306 "revision bit $bit: $to_name already drives a load"
  }
  touch $spare_net
  [$from getInst] setDoNotTouch 0
  $from disconnect
  join_pin $to $net
  # The tie-low's output keeps a net of its own, as the tie-high's had
  set parked [new_net "eco2_revision_${bit}_low"]
  $from connect $parked
  [$from getInst] setDoNotTouch 1
  if {$spare_net ne "NULL" && [llength [$spare_net getITerms]] == 0} {
    odb::dbNet_destroy $spare_net
  }
  utl::info FLW 307 "revision bit $bit: [$net getName] now from $to_name"
}

# Terms
# The literals far from the changed net are formed beside their registers by one spare mux
# (select on the inverted literal, the other input on its tie-low), carried over by spare
# buffers, and joined by an a21oi with the local literals and the old net. An inverter after
# the a21oi restores the polarity.
set term_index 0
foreach term $eco_terms {
  lassign $term net_name driver_name driver_pin loads literals
  incr term_index
  set driver_pin_term [pin_of [find_inst $driver_name] $driver_pin]
  set target [$driver_pin_term getNet]
  if {$target eq "NULL"} {
    utl::error FLW 310 "$driver_name/$driver_pin drives no net"
  }
  set target_xy [pin_xy $driver_pin_term]
  foreach load $loads {
    lassign $load load_name load_pin
    if {[[pin_of [find_inst $load_name] $load_pin] getNet] eq "NULL"} {
      utl::error FLW 311 "$load_name/$load_pin is on no net"
    }
  }

  # Literals by place
  set far {}
  set local {}
  foreach literal $literals {
    lassign $literal literal_name inverted literal_driver literal_pin
    set iterm [pin_of [find_inst $literal_driver] $literal_pin]
    set net [$iterm getNet]
    if {[signal_sinks $net] >= $eco_max_fanout} {
      utl::error FLW 312 "literal [$net getName] has [signal_sinks $net] sinks, no room for one more"
    }
    set entry [list $net $inverted [pin_xy $iterm]]
    if {[um [distance [pin_xy $iterm] $target_xy]] > $eco_local_radius} {
      lappend far $entry
    } else {
      lappend local $entry
    }
  }
  set far_plain [lsearch -all -inline -index 1 $far 0]
  set far_inverted [lsearch -all -inline -index 1 $far 1]
  if {[llength $far_plain] != 1 || [llength $far_inverted] != 1} {
    utl::error FLW 313 "term $term_index: the far literals are not one plain and one inverted net"
  }
  if {[llength $local] < 1 || [llength $local] > 2 || [llength [lsearch -all -index 1 $local 1]]} {
    utl::error FLW 314 "term $term_index: the local literals are not one or two plain nets"
  }

  # Mux beside the far registers
  lassign [lindex $far_plain 0] plain_net - plain_xy
  lassign [lindex $far_inverted 0] select_net - select_xy
  set far_xy [list [expr {([lindex $plain_xy 0] + [lindex $select_xy 0]) / 2}] \
                   [expr {([lindex $plain_xy 1] + [lindex $select_xy 1]) / 2}]]
  set mux [nearest_spare mux2 $far_xy]
  if {[driver_master [[pin_of $mux A1] getNet]] ne "sg13g2_tielo"} {
    utl::error FLW 315 "[$mux getName]/A1 is not tied low"
  }
  join_pin [pin_of $mux S] $select_net
  join_pin [pin_of $mux A0] $plain_net

  # a21oi and its inverters beside the changed net's loads
  set load_x 0
  set load_y 0
  foreach load $loads {
    lassign [pin_xy [pin_of [find_inst [lindex $load 0]] [lindex $load 1]]] x y
    set load_x [expr {$load_x + $x}]
    set load_y [expr {$load_y + $y}]
  }
  set loads_xy [list [expr {$load_x / [llength $loads]}] [expr {$load_y / [llength $loads]}]]
  set join_xy [list [expr {([lindex $loads_xy 0] + [lindex $target_xy 0]) / 2}] \
                    [expr {([lindex $loads_xy 1] + [lindex $target_xy 1]) / 2}]]
  set gate [nearest_spare a21oi $join_xy]
  set group [group_of $gate]
  set inverters {}
  foreach inst [free_spares inv] {
    if {[group_of $inst] eq $group} {
      lappend inverters $inst
    }
  }
  if {[llength $inverters] < [llength $local]} {
    utl::error FLW 316 "group $group has [llength $inverters] free inverters, the term needs [llength $local]"
  }

  # Local qualifier: one literal as it is, or two through a NAND and an inverter
  if {[llength $local] == 1} {
    set qualifier [lindex $local 0 0]
  } else {
    set nand {}
    foreach inst [free_spares nand2] {
      if {[group_of $inst] eq $group} {
        set nand $inst
        break
      }
    }
    if {$nand eq ""} {
      utl::error FLW 317 "group $group has no free nand2"
    }
    join_pin [pin_of $nand A] [lindex $local 0 0]
    join_pin [pin_of $nand B] [lindex $local 1 0]
    set qualifier_n [new_net "eco2_term${term_index}_qualifier_n"]
    join_pin [pin_of $nand Y] $qualifier_n
    set qualifier [new_net "eco2_term${term_index}_qualifier"]
    set inverter [lindex $inverters end]
    set inverters [lrange $inverters 0 end-1]
    join_pin [pin_of $inverter A] $qualifier_n
    join_pin [pin_of $inverter Y] $qualifier
  }

  # Spare buffers from the mux to the a21oi, by the cheapest chain of hops
  set start [pin_of $mux X]
  set finish [pin_of $gate A1]
  set nodes [list [list start [pin_xy $start] [pin_xy $start]]]
  foreach inst [free_spares buf] {
    lappend nodes [list $inst [pin_xy [pin_of $inst A]] [pin_xy [pin_of $inst X]]]
  }
  lappend nodes [list finish [pin_xy $finish] [pin_xy $finish]]
  set count [llength $nodes]
  set cost(0) 0.0
  set previous(0) -1
  set open [list 0]
  set done {}
  set scale_dbu [ord::microns_to_dbu $eco_hop_scale]
  set max_hop_dbu [ord::microns_to_dbu $eco_max_hop]
  while {[llength $open]} {
    set best_index -1
    foreach index $open {
      if {$best_index < 0 || $cost($index) < $cost($best_index)} {
        set best_index $index
      }
    }
    set open [lsearch -all -inline -not -exact $open $best_index]
    dict set done $best_index 1
    if {$best_index == $count - 1} break
    set from_xy [lindex $nodes $best_index 2]
    for {set index 1} {$index < $count} {incr index} {
      if {[dict exists $done $index]} continue
      set hop [distance $from_xy [lindex $nodes $index 1]]
      if {$hop > $max_hop_dbu} continue
      set step [expr {$cost($best_index) + $hop + double($hop) * $hop / $scale_dbu}]
      if {![info exists cost($index)] || $step < $cost($index)} {
        set cost($index) $step
        set previous($index) $best_index
        if {[lsearch -exact $open $index] < 0} {
          lappend open $index
        }
      }
    }
  }
  if {![info exists previous([expr {$count - 1}])]} {
    utl::error FLW 318 "term $term_index: no chain of spare buffers with hops of at most $eco_max_hop um"
  }
  set chain {}
  for {set index $previous([expr {$count - 1}])} {$index > 0} {set index $previous($index)} {
    set chain [linsert $chain 0 [lindex $nodes $index 0]]
  }
  set stage_net [new_net "eco2_term${term_index}_stall_0"]
  join_pin $start $stage_net
  set hop_index 0
  foreach buffer $chain {
    join_pin [pin_of $buffer A] $stage_net
    set stage_net [new_net "eco2_term${term_index}_stall_[incr hop_index]"]
    join_pin [pin_of $buffer X] $stage_net
  }
  join_pin $finish $stage_net
  utl::info FLW 319 "term $term_index: [$mux getName], [llength $chain] buffers, [$gate getName]"
  array unset cost
  array unset previous

  # The a21oi takes the old net, and the inverter after it takes over the old net's loads
  set loads_of_target {}
  foreach iterm [$target getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads_of_target $iterm
    }
  }
  join_pin [pin_of $gate A2] $qualifier
  join_pin [pin_of $gate B1] $target
  set joined_n [new_net "eco2_term${term_index}_joined_n"]
  join_pin [pin_of $gate Y] $joined_n
  set output [lindex $inverters 0]
  set joined [new_net "eco2_term${term_index}_joined"]
  join_pin [pin_of $output A] $joined_n
  join_pin [pin_of $output Y] $joined
  foreach iterm $loads_of_target {
    join_pin $iterm $joined
  }
}

# Fanout on every net that gained a pin
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [signal_sinks $net] > $eco_max_fanout} {
    utl::error FLW 320 "$name has [signal_sinks $net] sinks, over $eco_max_fanout"
  }
}

# Nets for the router and the record
set out [open $reports/eco_changed_nets.txt w]
foreach name [lsort [dict keys $changed_nets]] {
  if {[$block findNet $name] ne "NULL"} {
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
utl::info FLW 321 "[llength $record] pins joined, [dict size $changed_nets] nets changed"

global_connect
check_supplies
save_stage 1_connect
