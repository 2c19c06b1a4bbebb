# Spare cells: groups on a grid over a level's standard-cell area, in free sites, fixed
#
# The stages call place_spare_groups after the clock trees and their repair, so the scan stitch
# and the tree builder never see a spare, and the trunk's and the trees' cells are already in
# place. Every input of a group is tied, the flop's reset to the tie-high and all else to the
# tie-lows, and no output is connected.

# Cells of one group: master, function word of the names, count
set spare_cells {
  sg13g2_sdfrbpq_1     sdfrbpq   1
  sg13g2_mux2_1        mux2      1
  sg13g2_dlygate4sd3_1 dly       1
  sg13g2_buf_4         buf       1
  sg13g2_xor2_1        xor2      1
  sg13g2_a21oi_1       a21oi     1
  sg13g2_o21ai_1       o21ai     1
  sg13g2_nand2_1       nand2     2
  sg13g2_nor2_1        nor2      2
  sg13g2_inv_1         inv       2
  sg13g2_antennanp     antennanp 2
  sg13g2_tielo         tielo     4
  sg13g2_tiehi         tiehi     1
}
set spare_tie_fanout 8

# Free sites
# Each row's free intervals in database units, less the keep-out boxes. Rows are split at the
# macros, so several rows can share one y. An instance in skip_insts counts as absent, so that
# cells being moved free their own sites.
proc spare_free_intervals {keepouts {skip_insts {}}} {
  global spare_rows spare_free
  set block [ord::get_db_block]
  array unset spare_rows
  array unset spare_free
  set skipped [dict create]
  foreach inst $skip_insts {
    dict set skipped [$inst getName] 1
  }
  set busy [dict create]
  set row_ys {}
  set id 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set spare_rows($id) [list $y [$box xMin] [$box xMax] [$box dy] [$row getOrient] \
      [[$row getSite] getWidth] [lindex [$row getOrigin] 0]]
    dict set busy $y {}
    lappend row_ys $y
    incr id
  }
  set row_ys [lsort -integer -unique $row_ys]
  set row_height [lindex $spare_rows(0) 3]

  # Occupied spans: every placed instance, the keep-outs and the blockages
  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    if {[dict exists $skipped [$inst getName]]} continue
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach box $keepouts {
    lappend boxes $box
  }
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    foreach y $row_ys {
      if {$y >= $y1} break
      if {$y + $row_height <= $y0} continue
      dict lappend busy $y [list $x0 $x1]
    }
  }

  # Free intervals between the occupied spans
  foreach id [array names spare_rows] {
    lassign $spare_rows($id) y row_x0 row_x1
    set free {}
    set x $row_x0
    foreach span [lsort -integer -index 0 [dict get $busy $y]] {
      lassign $span x0 x1
      if {$x1 <= $x} continue
      if {$x0 > $x} {
        lappend free [list $x [expr {min($x0, $row_x1)}]]
      }
      set x $x1
      if {$x >= $row_x1} break
    }
    if {$x < $row_x1} {
      lappend free [list $x $row_x1]
    }
    set spare_free($id) $free
  }
}

# The legal place nearest to (x, y) for a cell of the given width, on the site grid of a free
# interval: {cost row left}, or {} if none lies within window along y
proc spare_nearest_place {width x y window} {
  global spare_rows spare_free
  set best {}
  foreach id [array names spare_free] {
    lassign $spare_rows($id) row_y row_x0 row_x1 row_height orient site origin
    set dy [expr {abs($row_y + $row_height / 2 - $y)}]
    if {$dy > $window} continue
    foreach interval $spare_free($id) {
      lassign $interval x0 x1
      set first [expr {$origin + int(ceil(double($x0 - $origin) / $site)) * $site}]
      set last [expr {$origin + int(floor(double($x1 - $width - $origin) / $site)) * $site}]
      if {$last < $first} continue
      set left [expr {$origin + int(round(double($x - $width / 2 - $origin) / $site)) * $site}]
      set left [expr {min(max($left, $first), $last)}]
      set cost [expr {abs($left + $width / 2 - $x) + $dy}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $id $left]
      }
    }
  }
  return $best
}

# Places a run of abutting cells at the free place nearest to (x, y), fixes them and takes
# their sites. Returns the place, or stops the stage where none is found.
proc spare_place_run {insts x y window} {
  global spare_rows spare_free
  set width 0
  foreach inst $insts {
    incr width [[$inst getMaster] getWidth]
  }
  set place [spare_nearest_place $width $x $y $window]
  if {$place eq ""} {
    utl::error FLW 140 "no free sites for [[lindex $insts 0] getName] within $window of ($x, $y)"
  }
  lassign $place cost id left
  lassign $spare_rows($id) row_y row_x0 row_x1 row_height orient
  set at $left
  foreach inst $insts {
    # A cell placed once already, such as a leaf that a first aim left too far, moves again
    if {[$inst getPlacementStatus] eq "FIRM"} {
      $inst setPlacementStatus PLACED
    }
    $inst setOrient $orient
    $inst setLocation $at $row_y
    $inst setPlacementStatus FIRM
    incr at [[$inst getMaster] getWidth]
  }

  # Take the sites
  set free {}
  foreach interval $spare_free($id) {
    lassign $interval x0 x1
    if {$x1 <= $left || $x0 >= $at} {
      lappend free $interval
      continue
    }
    if {$x0 < $left} {
      lappend free [list $x0 $left]
    }
    if {$x1 > $at} {
      lappend free [list $at $x1]
    }
  }
  set spare_free($id) $free
  return [list $left $row_y]
}

# Logic cells: standard cells that a metal-only change may have to reach
proc spare_is_logic {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    return 0
  }
  if {[string match spare_* [$inst getName]]} {
    return 0
  }
  return [expr {![regexp {^sg13g2_(fill|decap|antenna|tie)} [$master getName]]}]
}

# Grid points
# Tiles of about pitch over the core, each tile's point moved to its logic cell nearest the
# tile's middle, since the middle can fall on a macro. Tiles are taken from the fullest down, and a tile joins only if one of its cells lies
# beyond cover (counted along x and y) from the points already taken.
proc spare_grid_points {pitch cover} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set pitch [ord::microns_to_dbu $pitch]
  set cover [ord::microns_to_dbu $cover]
  set columns [expr {max(1, int(round(double([$core dx]) / $pitch)))}]
  set rows [expr {max(1, int(round(double([$core dy]) / $pitch)))}]
  set step_x [expr {double([$core dx]) / $columns}]
  set step_y [expr {double([$core dy]) / $rows}]
  set tiles [dict create]
  foreach inst [$block getInsts] {
    if {![spare_is_logic $inst]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set i [expr {min($columns - 1, int(($x - [$core xMin]) / $step_x))}]
    set j [expr {min($rows - 1, int(($y - [$core yMin]) / $step_y))}]
    dict lappend tiles "$i $j" [list $x $y]
  }

  set order [lsort -integer -decreasing -index 1 [lmap {tile cells} $tiles { list $tile [llength $cells] }]]
  set points {}
  foreach entry $order {
    set tile [lindex $entry 0]
    set cells [dict get $tiles $tile]
    set needed 0
    foreach cell $cells {
      lassign $cell x y
      set covered 0
      foreach point $points {
        if {abs($x - [lindex $point 0]) <= $cover && abs($y - [lindex $point 1]) <= $cover} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        set needed 1
        break
      }
    }
    if {!$needed} continue
    lassign $tile i j
    set grid_x [expr {int([$core xMin] + ($i + 0.5) * $step_x)}]
    set grid_y [expr {int([$core yMin] + ($j + 0.5) * $step_y)}]
    set nearest {}
    foreach cell $cells {
      set distance [expr {abs([lindex $cell 0] - $grid_x) + abs([lindex $cell 1] - $grid_y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance {*}$cell]
      }
    }
    lappend points [list [lindex $nearest 1] [lindex $nearest 2] $i $j]
  }
  utl::info FLW 141 "spare grid: $columns x $rows tiles of [format %.1f [ord::dbu_to_microns [expr {int($step_x)}]]] x\
[format %.1f [ord::dbu_to_microns [expr {int($step_y)}]]] um, [dict size $tiles] with logic, [llength $points] points"
  # West to east in rows from the south, so that the group numbers read like a map
  return [lsort -integer -index 1 [lsort -integer -index 0 $points]]
}

# One group at a grid point
proc spare_group {number x y reach} {
  global spare_cells spare_tie_fanout
  set block [ord::get_db_block]
  set db [ord::get_db]
  set prefix [format spare_g%02d $number]

  # Cells, largest first into the nearest free sites
  set made {}
  foreach {master_name word count} $spare_cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      utl::error FLW 142 "no master $master_name"
    }
    for {set k 1} {$k <= $count} {incr k} {
      set inst [odb::dbInst_create $block $master ${prefix}_${word}_$k]
      lappend made $inst
    }
  }
  foreach inst [lsort -command spare_wider $made] {
    spare_place_run [list $inst] $x $y $reach
  }

  # Ties: the flop's reset high, every other input low, at most spare_tie_fanout pins a net
  set high [odb::dbNet_create $block ${prefix}_hi]
  set nets [list $high]
  [[$block findInst ${prefix}_tiehi_1] findITerm L_HI] connect $high
  set lows {}
  foreach inst $made {
    if {[[$inst getMaster] getName] in {sg13g2_tielo sg13g2_tiehi sg13g2_antennanp}} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "RESET_B"} {
        $iterm connect $high
      } else {
        lappend lows $iterm
      }
    }
  }
  set k 0
  foreach iterm $lows {
    if {$k % $spare_tie_fanout == 0} {
      set tie_number [expr {$k / $spare_tie_fanout + 1}]
      set tie [$block findInst ${prefix}_tielo_$tie_number]
      if {$tie eq "NULL"} {
        utl::error FLW 143 "$prefix has [llength $lows] low inputs, more than its tie-lows drive"
      }
      set low [odb::dbNet_create $block ${prefix}_lo_$tie_number]
      lappend nets $low
      [$tie findITerm L_LO] connect $low
    }
    $iterm connect $low
    incr k
  }

  # Held from repair and sizing once joined, since a held cell's pins take no new net
  foreach net $nets {
    $net setDoNotTouch 1
  }
  foreach inst $made {
    $inst setDoNotTouch 1
  }
  return $made
}

proc spare_wider {a b} {
  expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}
}

# All groups of a level, with their report
proc place_spare_groups {pitch cover window keepouts report_file} {
  spare_free_intervals $keepouts
  set window [ord::microns_to_dbu $window]
  set out [open $report_file w]
  puts $out [format "%-6s %10s %10s %10s %10s %8s %8s" group grid_x grid_y left bottom width height]
  set number 0
  foreach point [spare_grid_points $pitch $cover] {
    lassign $point x y
    incr number
    set made [spare_group $number $x $y $window]
    set xs {}
    set ys {}
    foreach inst $made {
      set box [$inst getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    set x0 [tcl::mathfunc::min {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    puts $out [format "%-6s %10.2f %10.2f %10.2f %10.2f %8.2f %8.2f" [format g%02d $number] \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] \
      [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - $x0}]] \
      [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$ys] - $y0}]]]
  }
  close $out
  utl::info FLW 144 "$number spare groups placed"
  return $number
}

# Clock leaves with room
# A metal-only change clocks a spare flop from an ungated leaf of clk with fewer than 8 sinks,
# since the fanout limit of 8 holds on clock nets and a leaf behind a gate stops while its own
# registers are idle. Where no such leaf lies within reach of a group's flop, counted along x
# and y, a leaf cell goes in between the flop and the nearest ungated net with room, in the
# registers' phase, with an empty net for the flop.

# Ungated nets below the clock port: {net {phase kind loads}}, kind leaf (the clock pins of
# registers and clock gates only, or nothing), branch (feeds buffers or inverters), macro
# (feeds a macro's clock) or macro_path (a branch with a macro's clock below it)
proc spare_clock_nets {port_name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $port_name]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    utl::error FLW 148 "no net on port $port_name"
  }
  set found [dict create]
  set parents [dict create]
  set pending [list [list [$port getNet] 0 ""]]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net phase parent
    if {[dict exists $found [$net getName]]} continue
    dict set parents [$net getName] $parent
    set kind leaf
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr loads
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set master_name [$master getName]
      if {[$master isBlock]} {
        set kind macro
      } elseif {[regexp {^sg13g2_(buf|inv)_} $master_name] && [[$iterm getMTerm] getName] eq "A"} {
        if {$kind ne "macro"} {
          set kind branch
        }
        set out [[lindex [lmap term [$inst getITerms] { if {[$term isOutputSignal]} { set term } else { continue } }] 0] getNet]
        if {$out ne "NULL"} {
          lappend pending [list $out [expr {[string match sg13g2_inv_* $master_name] ? 1 - $phase : $phase}] \
            [$net getName]]
        }
      }
    }
    dict set found [$net getName] [list $net $phase $kind $loads]
  }

  # Branches above a macro's clock
  dict for {name entry} $found {
    if {[lindex $entry 2] ne "macro"} continue
    for {set up [dict get $parents $name]} {$up ne ""} {set up [dict get $parents $up]} {
      set above [dict get $found $up]
      if {[lindex $above 2] eq "branch"} {
        dict set found $up [lreplace $above 2 2 macro_path]
      }
    }
  }
  return $found
}

# The net's pin nearest to (x, y), counted as the larger of the distances along x and y:
# {distance x y}
proc spare_net_nearest {net x y} {
  set best {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok pin_x pin_y
    if {!$ok} {
      set box [[$iterm getInst] getBBox]
      set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set distance [expr {max(abs($pin_x - $x), abs($pin_y - $y))}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $pin_x $pin_y]
    }
  }
  return $best
}

# Largest of the distances along x and y from (x, y) to the net's pins
proc spare_net_reach {net x y} {
  set best {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok pin_x pin_y
    if {!$ok} {
      set box [[$iterm getInst] getBBox]
      set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set distance [expr {max(abs($pin_x - $x), abs($pin_y - $y))}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

proc spare_clock_leaves {port_name reach window report_file} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set reach [ord::microns_to_dbu $reach]
  set window [ord::microns_to_dbu $window]
  set nets [spare_clock_nets $port_name]
  set out [open $report_file w]
  puts $out [format "%-22s %-28s %8s %6s  %s" "spare flop" "leaf" um sinks built]
  set built 0
  foreach flop [lsort [lmap inst [$block getInsts] {
    if {![string match spare_g*_sdfrbpq_1 [$inst getName]]} continue
    set inst
  }]] {
    set name [$flop getName]
    regexp {^spare_g([0-9]+)_} $name -> number
    scan $number %d number
    set box [$flop getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]

    # An existing leaf with room
    set best {}
    dict for {net_name entry} $nets {
      lassign $entry net phase kind loads
      if {$kind ne "leaf" || $loads >= 8} continue
      set distance [spare_net_reach $net $x $y]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $net_name $loads]
      }
    }
    if {$best ne "" && [lindex $best 0] <= $reach} {
      puts $out [format "%-22s %-28s %8.1f %6d  no" $name [lindex $best 1] \
        [ord::dbu_to_microns [lindex $best 0]] [lindex $best 2]]
      continue
    }

    # A new leaf, as little wire from the tree as reach allows
    # The leaf cell goes on the line from the flop to the nearest pin of an ungated net with
    # room, stub_reach from the flop, so that its stub from the tree is as short as it can be.
    # It aims 10 um inside reach first, and where the free sites lie too far from that point,
    # a window inside.
    # A stub to the flop itself toggled up to 0.04 mW in each engine, and stubs of several
    # hundred um on the pattern table's clock branch took its read from +0.27 to +0.06 ns, so
    # a branch above a macro's clock counts 200 um more.
    set stub_reach [expr {$reach - $window}]
    set macro_path_stub [ord::microns_to_dbu 200]
    set feed {}
    dict for {net_name entry} $nets {
      lassign $entry net phase kind loads
      if {$kind eq "macro" || $loads >= 8 || [$net isDoNotTouch] || [string match clock_leaf_* $net_name]} continue
      lassign [spare_net_nearest $net $x $y] distance pin_x pin_y
      set stub [expr {max(0, $distance - $stub_reach) + ($kind eq "macro_path" ? $macro_path_stub : 0)}]
      if {$feed eq "" || $stub < [lindex $feed 0]} {
        set feed [list $stub $distance $net $phase $pin_x $pin_y]
      }
    }
    if {$feed eq ""} {
      utl::error FLW 149 "no ungated clock net with room to feed a leaf for $name"
    }
    lassign $feed stub distance net phase pin_x pin_y
    set master [$db findMaster [expr {$phase ? "sg13g2_inv_1" : "sg13g2_buf_1"}]]
    set leaf_name [format clock_leaf_g%02d $number]
    set cell [odb::dbInst_create $block $master $leaf_name]
    foreach aim [list [expr {$reach - [ord::microns_to_dbu 10]}] $stub_reach] {
      set share [expr {$distance > $aim ? double($aim) / $distance : 1.0}]
      spare_place_run [list $cell] [expr {int($x + ($pin_x - $x) * $share)}] \
        [expr {int($y + ($pin_y - $y) * $share)}] $window
      set box [$cell getBBox]
      set apart [expr {max(abs(([$box xMin] + [$box xMax]) / 2 - $x), abs(([$box yMin] + [$box yMax]) / 2 - $y))}]
      if {$apart <= $reach} break
    }
    if {$apart > $reach} {
      utl::error FLW 152 "$leaf_name lies over [ord::dbu_to_microns $reach] um from $name"
    }
    set stub [lindex [spare_net_nearest $net {*}[lrange [[$cell findITerm A] getAvgXY] 1 2]] 0]
    [$cell findITerm A] connect $net
    set leaf_net [odb::dbNet_create $block ${leaf_name}_net]
    $leaf_net setSigType CLOCK
    [$cell findITerm [expr {$phase ? "Y" : "X"}]] connect $leaf_net
    $cell setDoNotTouch 1
    $leaf_net setDoNotTouch 1
    dict set nets ${leaf_name}_net [list $leaf_net 0 leaf 0]
    dict set nets [$net getName] [list $net $phase branch [expr {[lindex [dict get $nets [$net getName]] 3] + 1}]]
    puts $out [format "%-22s %-28s %8.1f %6d  from %s, %.1f um away" $name ${leaf_name}_net \
      [ord::dbu_to_microns [spare_net_reach $leaf_net $x $y]] 0 [$net getName] [ord::dbu_to_microns $stub]]
    incr built
  }
  close $out
  utl::info FLW 150 "$built clock leaves built for spare flops"
}
