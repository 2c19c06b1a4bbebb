# ECO 1 patch on the routed top of release 1.3
# The patch list names the new cells, their nets and the rewired pins of kept cells. Every
# existing cell is locked, so that the new ones go into free sites beside their neighbours.
source flow/common/setup.tcl
source flow/roif_top/settings.tcl
source flow/roif_top_eco/settings.tcl

read_db $::env(START_DATABASE)
source $::env(PATCH_LIST)
set db [ord::get_db]
set block [ord::get_db_block]
set reports $layout_dir/reports

proc escaped {name} {
  string map [list "\[" "\\\[" "\]" "\\\]"] $name
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [escaped $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 200 "no instance $name"
  }
  return $inst
}

# Port nets keep plain bus names, other nets escape the brackets
proc find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet [escaped $name]]
  if {$net eq "NULL"} {
    set net [$block findNet $name]
  }
  return $net
}

proc find_or_create_net {name} {
  set block [ord::get_db_block]
  set net [find_net $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [escaped $name]]
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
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

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc is_buffer {inst} {
  regexp {^sg13g2_buf_} [[$inst getMaster] getName]
}

# The clock trees are built of buffers and inverter pairs
proc is_repeater {inst} {
  regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Fill out, every other cell locked
set fill_removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    odb::dbInst_destroy $inst
    incr fill_removed
  }
}
set start_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend start_cells $inst
  }
}

# New cells
# The synthesized flops come in as their scan twins, as the top's scan swap made them.
set new_cells {}
foreach entry $patch_cells {
  lassign $entry name master_name
  if {[dict exists $scan_twin $master_name]} {
    set master_name [dict get $scan_twin $master_name]
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 201 "no master $master_name"
  }
  set inst [odb::dbInst_create $block $master [escaped $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 202 "cannot create $name: the name is taken"
  }
  lappend new_cells $inst
}
utl::info FLW 203 "[llength $new_cells] cells added"

# Nets
# A new cell joins a kept signal at its named net, the driver's side of any buffers that the
# layout added. Clock pins on the clock's root are given a leaf below.
set root_clock_pins {}
set kept_joins {}
foreach entry $patch_connections {
  lassign $entry name pin net_name fresh
  set inst [find_inst $name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 204 "$name has no pin $pin"
  }
  if {$fresh} {
    $iterm connect [find_or_create_net $net_name]
    continue
  }
  set net [find_net $net_name]
  if {$net eq "NULL"} {
    utl::error FLW 205 "no net $net_name in the database for $name/$pin"
  }
  if {[$net getSigType] eq "CLOCK"} {
    lappend root_clock_pins $iterm
    continue
  }
  $iterm connect $net
  lappend kept_joins $iterm
}

# Kept pins onto the new logic
set rewired_loads {}
foreach entry $patch_rewired {
  lassign $entry name pin net_name old_net_name
  set iterm [[find_inst $name] findITerm $pin]
  set old_net [$iterm getNet]
  $iterm disconnect
  $iterm connect [find_or_create_net $net_name]
  lappend rewired_loads $old_net
}

# Dead logic, with the buffers that only served it
set removed {}
foreach name $patch_dead {
  set inst [find_inst $name]
  lappend removed $name
  odb::dbInst_destroy $inst
}
set swept 1
while {$swept} {
  set swept 0
  foreach net $rewired_loads {
    if {[signal_sinks $net] > 0 || [llength [$net getBTerms]]} continue
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]]} continue
    set input_net [[$driver findITerm A] getNet]
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    lappend rewired_loads $input_net
    set swept 1
  }
  set rewired_loads [lsort -unique [lmap net $rewired_loads {
    if {[catch {$net getName}]} continue
    set net
  }]]
}
utl::info FLW 206 "[llength $removed] cells removed: $removed"

# First places
# Each new cell starts at the mean of the kept pins on its nets, or of its placed new
# neighbours. Wide nets (clock, resets, enables) say nothing about the place. A clock gate
# starts among the registers it clocks, since its enable may come from far away.
proc cell_neighbours {inst placed} {
  set points {}
  set gated [$inst findITerm GCLK]
  if {$gated ne "NULL"} {
    foreach other [[$gated getNet] getITerms] {
      if {[$other getInst] ne $inst && [dict exists $placed [$other getInst]]} {
        lappend points [dict get $placed [$other getInst]]
      }
    }
    return $points
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 12} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} continue
      if {[dict exists $placed $other_inst]} {
        lappend points [dict get $placed $other_inst]
      } elseif {[$other_inst getPlacementStatus] in {LOCKED FIRM}} {
        lappend points [lrange [$other getAvgXY] 1 2]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend points [list [$box xMin] [$box yMin]]
    }
  }
  return $points
}
set placed {}
for {set round 0} {$round < 20 && [dict size $placed] < [llength $new_cells]} {incr round} {
  foreach inst $new_cells {
    if {[dict exists $placed $inst]} continue
    set points [cell_neighbours $inst $placed]
    if {[llength $points] == 0} continue
    set x 0
    set y 0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    dict set placed $inst [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
}
foreach inst $new_cells {
  if {![dict exists $placed $inst]} {
    utl::error FLW 207 "[$inst getName] has no placed neighbour"
  }
  lassign [dict get $placed $inst] x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# Kept signals from the nearest branch
# A signal that the layout buffered is joined at the branch nearest the new pin that still
# has room under the fanout limit, so that the patch adds no long wire to a tree.
proc branches {net} {
  set found [list $net]
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![is_buffer $inst]} continue
      set output [[$inst findITerm X] getNet]
      if {$output eq "NULL" || [$output getSigType] ne "SIGNAL"} continue
      lappend found $output
      lappend queue $output
    }
  }
  return $found
}

proc net_distance {net x y} {
  set best {}
  foreach iterm [$net getITerms] {
    lassign [lrange [$iterm getAvgXY] 1 2] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

set moved_joins 0
foreach iterm $kept_joins {
  set net [$iterm getNet]
  set candidates [branches $net]
  if {[llength $candidates] == 1} continue
  lassign [centre [$iterm getInst]] x y
  set best {}
  foreach candidate $candidates {
    if {$candidate ne $net && [signal_sinks $candidate] >= $eco_max_fanout} continue
    set distance [net_distance $candidate $x $y]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $candidate]
    }
  }
  set target [lindex $best 1]
  if {$target ne $net} {
    $iterm disconnect
    $iterm connect $target
    incr moved_joins
  }
}
utl::info FLW 208 "$moved_joins pins joined at a branch of a buffered signal"

# Clock
# An ungated clock leaf is the net into a leaf buffer's sinks, traced up to the root through
# buffers only.
proc gated_by {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return ""
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return "undriven"
    }
    if {![is_repeater $driver]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return "too deep"
}

# The leaf for a new clock pin: the reference cell's own ungated leaf,
# or a leaf beside it under the same parent when that one is full
proc clock_leaf {iterm reference} {
  global eco_max_fanout db block
  set leaf [[$reference findITerm [[$iterm getMTerm] getName]] getNet]
  if {[signal_sinks $leaf] < $eco_max_fanout} {
    return $leaf
  }
  set driver [net_driver $leaf]
  set parent [[$driver findITerm A] getNet]
  lassign [centre [$iterm getInst]] x y
  set best {}
  foreach load [$parent getITerms] {
    if {![$load isInputSignal] || ![is_repeater [$load getInst]]} continue
    set sibling [output_net [$load getInst]]
    if {[signal_sinks $sibling] >= $eco_max_fanout} continue
    set distance [net_distance $sibling $x $y]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $sibling]
    }
  }
  if {$best ne ""} {
    return [lindex $best 1]
  }
  set buffer [odb::dbInst_create $block [$driver getMaster] "${::eco_prefix}clock_leaf_[[$iterm getInst] getName]"]
  set new_leaf [odb::dbNet_create $block "${::eco_prefix}clock_leaf_net_[[$iterm getInst] getName]"]
  $new_leaf setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer getFirstOutput] connect $new_leaf
  $buffer setLocation {*}[lrange [$iterm getAvgXY] 1 2]
  $buffer setPlacementStatus PLACED
  lappend ::new_cells $buffer
  return $new_leaf
}

# Kept registers and clock gates on ungated leaves
set kept_registers {}
set kept_gates {}
foreach inst $start_cells {
  if {[$inst findITerm CLK] eq "NULL"} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [gated_by $net] ne ""} continue
  if {[$inst findITerm SCD] ne "NULL"} {
    lappend kept_registers $inst
  } elseif {[$inst findITerm GCLK] ne "NULL"} {
    lappend kept_gates $inst
  }
}

# A new register or clock gate takes the leaf of the nearest kept one of its kind
foreach iterm $root_clock_pins {
  set inst [$iterm getInst]
  set kind [expr {[$inst findITerm GCLK] ne "NULL" ? $kept_gates : $kept_registers}]
  lassign [centre $inst] x y
  set reference {}
  set best {}
  foreach other $kind {
    if {[signal_sinks [[$other findITerm CLK] getNet]] >= $eco_max_fanout} continue
    lassign [centre $other] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set reference $other
    }
  }
  set leaf [clock_leaf $iterm $reference]
  $iterm connect $leaf
  utl::info FLW 209 "[$inst getName]/[[$iterm getMTerm] getName] on [$leaf getName], as [$reference getName]"
}

# A new gate's tree, copied from its model gate
set clock_copies 0
foreach {new model} $eco_gate_models {
  set trim [dict get $eco_gate_trim $new]
  set gate [find_inst $new]
  set gated [[$gate findITerm GCLK] getNet]
  set model_gate [find_inst $model]
  set copy_of([[[$model_gate findITerm GCLK] getNet] getName]) $gated
  set queue [list [[$model_gate findITerm GCLK] getNet]]
  # New registers behind the gate, found by the model's register names
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  set model_unit [join [lrange [split $model .] 0 end-2] .]
  set new_unit [join [lrange [split $new .] 0 end-2] .]
  set matched 0
  while {[llength $queue]} {
    set queue [lassign $queue model_net]
    set net $copy_of([$model_net getName])
    foreach load [$model_net getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      if {$trim > 0 && [is_buffer $inst] && [string match clock_delay* [$inst getName]]} {
        set copy_of([[output_net $inst] getName]) $net
        lappend queue [output_net $inst]
        incr trim -1
        continue
      }
      if {[is_repeater $inst]} {
        set buffer [odb::dbInst_create $block [$inst getMaster] "${eco_prefix}clock_[incr clock_copies]"]
        set output [odb::dbNet_create $block "${eco_prefix}clock_net_$clock_copies"]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer getFirstOutput] connect $output
        set copy_of([[output_net $inst] getName]) $output
        lappend queue [output_net $inst]
        lappend new_cells $buffer
        lappend clock_buffers $buffer
        continue
      }
      set name [string map [list $model_unit $new_unit] [$inst getName]]
      set register [$block findInst $name]
      if {$register eq "NULL"} {
        utl::error FLW 210 "the model gate's register [$inst getName] has no twin $name"
      }
      set pin [$register findITerm [[$load getMTerm] getName]]
      $pin disconnect
      $pin connect $net
      incr matched
    }
  }
  if {$matched != [llength $sinks]} {
    utl::error FLW 211 "$new has [llength $sinks] registers, its model's tree $matched"
  }
  $gated setSigType CLOCK
}
# Copied buffers start at the mean of their loads, from the leaves up
foreach buffer [lreverse [expr {[info exists clock_buffers] ? $clock_buffers : {}}]] {
  set points {}
  foreach iterm [[output_net $buffer] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend points [centre [$iterm getInst]]
    }
  }
  set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
utl::info FLW 212 "$clock_copies clock buffers copied from the model gates' trees"

# Scan enable from the nearest kept flop's branch
foreach inst $new_cells {
  set enable [$inst findITerm SCE]
  if {$enable eq "NULL" || [$inst findITerm SCD] eq "NULL"} continue
  lassign [centre $inst] x y
  set best {}
  foreach other $kept_registers {
    set net [[$other findITerm SCE] getNet]
    if {[signal_sinks $net] >= $eco_max_fanout} continue
    lassign [centre $other] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  $enable connect [lindex $best 1]
}

# Legal places, with every start cell locked
detailed_placement
check_placement
foreach inst $start_cells {
  $inst setPlacementStatus PLACED
}

# Scan
# The new flops of each unit form one run, ordered along the row, and go into the link of
# chains 16 to 19 nearest to them.
proc scan_next {net} {
  # The flop whose scan input the net reaches, through the buffers, inverters and delay cells
  # that the repairs put on the way
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return $iterm
      }
      if {[regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]]} {
        lappend queue [output_net $inst]
      }
    }
  }
  return ""
}

proc chain_links {bit} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
  set links {}
  for {set count 0} {$count < 5000} {incr count} {
    set scan_input [scan_next $net]
    if {$scan_input eq ""} {
      return $links
    }
    lappend links $scan_input
    set net [[[$scan_input getInst] findITerm Q] getNet]
  }
  utl::error FLW 213 "chain $bit does not end"
}

set units {}
foreach inst $new_cells {
  if {[$inst findITerm SCD] eq "NULL"} continue
  regsub {\.[^.]*$} [$inst getName] {} unit
  dict lappend units $unit $inst
}
set chain_report [open $reports/eco_scan_chains.rpt w]
dict for {unit flops} $units {
  set run [lsort -integer -index 1 [lmap inst $flops { list $inst {*}[centre $inst] }]]
  set run [lmap entry $run { lindex $entry 0 }]
  lassign [centre [lindex $run 0]] x y
  set best {}
  foreach bit $eco_scan_chains {
    foreach link [chain_links $bit] {
      lassign [centre [$link getInst]] lx ly
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $link $bit]
      }
    }
  }
  lassign $best distance link bit
  set from_net [$link getNet]
  $link disconnect
  foreach inst $run {
    [$inst findITerm SCD] connect $from_net
    set from_net [[$inst findITerm Q] getNet]
  }
  $link connect $from_net
  puts $chain_report "$unit: [llength $run] flops into chain $bit before [[$link getInst] getName], [format %.1f [ord::dbu_to_microns $distance]] um away"
}
close $chain_report

# Chain report in the stitch stage's form, for the scan shift check
set report [open $reports/scan_chains.rpt w]
dict for {clock bits} $scan_chains {
  foreach bit $bits {
    set links [chain_links $bit]
    set last_net [[[[lindex $links end] getInst] findITerm Q] getNet]
    set out_net [[$block findBTerm "scan_out\[$bit\]"] getNet]
    if {$out_net ne $last_net && [scan_next $last_net] ne ""} {
      utl::error FLW 214 "chain $bit does not reach scan_out\[$bit\]"
    }
    if {[llength $links] > $max_chain_length} {
      utl::error FLW 215 "chain $bit holds [llength $links] flops, over $max_chain_length"
    }
    puts $report "chain $bit clock $clock length [llength $links] first [[[lindex $links 0] getInst] getName] last [[[lindex $links end] getInst] getName]"
  }
}
close $report

# Nets for the router: every net on a new cell and every net that a rewired pin left
set touched {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
foreach net $rewired_loads {
  dict set touched [$net getName] 1
}
set out [open $reports/eco_touched_nets.txt w]
puts $out [join [dict keys $touched] \n]
close $out

# Record of the patch
set out [open $reports/eco_patch.rpt w]
puts $out "cells_added [llength $new_cells]"
puts $out "cells_removed [llength $removed]"
puts $out "fill_removed $fill_removed"
foreach inst $new_cells {
  puts $out "added [$inst getName] [[$inst getMaster] getName] [lmap v [centre $inst] { format %.2f [ord::dbu_to_microns $v] }]"
}
foreach name $removed {
  puts $out "removed $name"
}
close $out

global_connect
check_supplies
save_stage 1_patch
