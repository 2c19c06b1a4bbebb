# Top clock trunk: the H-tree from the clk pin to the engine taps, and the spine's taps
source flow/common/setup.tcl
source flow/roif_top/settings.tcl

read_db $layout_dir/6_detail_place.odb
read_views slow [list $::env(ENGINE_ABSTRACT)/road_engine_slow.lib]
source flow/common/dont_use.tcl
set ::scan_ports_free 1
read_constraints $::env(CONSTRAINTS)
source flow/roif_top/test_ports.tcl
source flow/common/rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set core [$block getCoreArea]
set inset [ord::microns_to_dbu $clock_tap_inset]
set row_height [ord::microns_to_dbu 3.78]

# Arms by query
# The vertical arm is the gap between the west and east engines, the horizontal arm the gap
# between the north and south ones.
set engines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $engine_master} {
    lappend engines $inst
  }
}
if {[llength $engines] != 4} {
  utl::error FLW 80 "expected 4 engines, found [llength $engines]"
}
set arm_west [tcl::mathfunc::min {*}[lmap inst $engines { [$inst getBBox] xMax }]]
set arm_east [tcl::mathfunc::max {*}[lmap inst $engines { [$inst getBBox] xMin }]]
set arm_south [tcl::mathfunc::min {*}[lmap inst $engines { [$inst getBBox] yMax }]]
set arm_north [tcl::mathfunc::max {*}[lmap inst $engines { [$inst getBBox] yMin }]]
set centre_x [expr {($arm_west + $arm_east) / 2}]
set centre_y [expr {($arm_south + $arm_north) / 2}]
set west_middle [expr {([$core xMin] + $arm_west) / 2}]
set east_middle [expr {($arm_east + [$core xMax]) / 2}]

# A clock cell on the legal site nearest to the point asked for, clear of the clock cells
# placed before it, fixed there
set clock_boxes {}
proc place_clock_cell {inst x y} {
  global clock_boxes
  set width [[$inst getMaster] getWidth]
  set best {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set centred [expr {min(max($x - $width / 2, [$box xMin]), [$box xMax] - $width)}]
    set centred [expr {[$box xMin] + int(($centred - [$box xMin]) / $site_width) * $site_width}]
    foreach shift {0 1 -1 2 -2 3 -3} {
      set left [expr {$centred + $shift * $width}]
      set left [expr {[$box xMin] + (($left - [$box xMin] + $site_width - 1) / $site_width) * $site_width}]
      if {$left < [$box xMin] || $left + $width > [$box xMax]} continue
      set taken 0
      foreach other $clock_boxes {
        lassign $other other_left other_bottom other_right
        if {$other_bottom == [$box yMin] && $left < $other_right && $other_left < $left + $width} {
          set taken 1
        }
      }
      if {$taken} continue
      set cost [expr {abs($left + $width / 2 - $x) + abs([$box yMin] + [$box dy] / 2 - $y)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $left [$box yMin] [$row getOrient]]
      }
    }
  }
  lassign $best cost left bottom orient
  $inst setOrient $orient
  $inst setLocation $left $bottom
  $inst setPlacementStatus FIRM
  lappend clock_boxes [list $left $bottom [expr {$left + $width}]]
}

# A buffer of the trunk, driven from a net and driving the net NAME_net
# The netlist holds cells and nets in one name space, so the two names differ.
proc clock_buffer {name master_name from_net x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $from_net
  [$inst findITerm X] connect $net
  place_clock_cell $inst $x $y
  return $net
}

proc pin_xy {iterm} {
  lrange [$iterm getAvgXY] 1 2
}

# Sinks of the clock port
set clock_net [[$block findBTerm clk] getNet]
set engine_pins {}
set sram_pins {}
set spine_pins {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  set master [[$iterm getInst] getMaster]
  if {[$master getName] eq $engine_master} {
    lappend engine_pins $iterm
  } elseif {[$master isBlock]} {
    lappend sram_pins $iterm
  } else {
    lappend spine_pins $iterm
  }
}
set engine_pins [lsort -command {apply {{a b} {
  string compare [[$a getInst] getName] [[$b getInst] getName]
}}} $engine_pins]
set sram_pins [lsort -command {apply {{a b} {
  string compare [[$a getInst] getName] [[$b getInst] getName]
}}} $sram_pins]
utl::info FLW 81 "clk drives [llength $engine_pins] engines, [llength $sram_pins] SRAMs and\
  [llength $spine_pins] cells of the spine"

# Spine regions
# Registers and clock gates go to the tap of the part of the spine they stand in: the two
# halves of the vertical arm, the crossing, and each half of the horizontal arm cut in two.
proc spine_region {x y} {
  global arm_west arm_east arm_south arm_north west_middle east_middle
  if {$x >= $arm_west && $x <= $arm_east} {
    if {$y >= $arm_north} {
      return north
    } elseif {$y <= $arm_south} {
      return south
    }
    return crossing
  } elseif {$x < $arm_west} {
    return [expr {$x < $west_middle ? "west_outer" : "west_inner"}]
  }
  return [expr {$x > $east_middle ? "east_outer" : "east_inner"}]
}
set region_pins {}
foreach iterm $spine_pins {
  dict lappend region_pins [spine_region {*}[pin_xy $iterm]] $iterm
}
foreach region {north south crossing west_inner west_outer east_inner east_outer} {
  if {![dict exists $region_pins $region]} {
    utl::error FLW 82 "no register or clock gate in the spine's $region part"
  }
}

proc centroid {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    lassign $point x y
    incr sum_x $x
    incr sum_y $y
  }
  list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
}

# Root and centre
# The root stands at the clk pin, and the trunk climbs the vertical arm on TopMetal1 to the
# die centre, where one buffer feeds the engines' H and one the spine.
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
foreach iterm [$clock_net getITerms] {
  $iterm disconnect
}
set root [clock_buffer clock_root $clock_trunk_buffer $clock_net \
  [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [$core yMin]]
set centre [clock_buffer clock_centre $clock_trunk_buffer $root $centre_x $centre_y]
set spine [clock_buffer clock_spine $clock_trunk_buffer $root $centre_x \
  [expr {$centre_y - 2 * $row_height}]]

# Engines' H
# The bar runs along the horizontal arm's middle to the two legs, and each leg runs up and
# down the vertical arm to the taps beside the engines' clock pins. The four paths are
# mirror images of each other.
set leg_x(west) [expr {$arm_west + $inset}]
set leg_x(east) [expr {$arm_east - $inset}]
set tap_y(north) [expr {$arm_north - $inset}]
set tap_y(south) [expr {$arm_south + $inset}]
foreach side {west east} {
  set leg($side) [clock_buffer clock_leg_$side $clock_trunk_buffer $centre $leg_x($side) $centre_y]
}
set engine_taps {}
foreach iterm $engine_pins {
  lassign [pin_xy $iterm] x y
  set side [expr {$x < $centre_x ? "west" : "east"}]
  set end [expr {$y > $centre_y ? "north" : "south"}]
  set name clock_tap_[[$iterm getInst] getName]
  regsub {clock_tap_u_} $name clock_tap_ name
  set net [clock_buffer $name $clock_tap_buffer $leg($side) $leg_x($side) $tap_y($end)]
  $iterm connect $net
  lappend engine_taps $name
}

# Spine taps, each at the middle of its sinks
# Below a tap its registers and its clock gates hang on buffers of their own. The registers
# behind a gate see the gate and a tree of their own after it, so each group can then be
# brought to the same arrival by delay ahead of its own buffer or gate.
proc spine_tap {region feed x y pins} {
  global clock_tap_buffer row_height
  set tap [clock_buffer clock_tap_$region $clock_tap_buffer $feed $x $y]
  set groups {registers {} gates {}}
  foreach iterm $pins {
    set kind [expr {[get_property [get_cells [[$iterm getInst] getName]] is_clock_gate] ? "gates" : "registers"}]
    dict lappend groups $kind $iterm
  }
  set offset [expr {-$row_height}]
  dict for {kind group} $groups {
    if {[llength $group] == 0} continue
    set net [clock_buffer clock_${kind}_$region $clock_tap_buffer $tap $x [expr {$y + $offset}]]
    foreach iterm $group {
      $iterm connect $net
    }
    set offset $row_height
  }
}
set branch_loads {west {} east {}}
set spine_taps {}
dict for {region pins} $region_pins {
  lassign [centroid [lmap iterm $pins { pin_xy $iterm }]] x y
  if {[string match west_* $region] || [string match east_* $region]} {
    dict lappend branch_loads [lindex [split $region _] 0] [list clock_tap_$region $x $y]
  } else {
    spine_tap $region $spine $x $y $pins
  }
  lappend spine_taps clock_tap_$region
}

# SRAM taps
# Each SRAM hangs on a buffer of its own beside its clock pin, two levels above the
# registers' trees, so that its clock comes early. That gives its read data, 5.2 ns after the
# edge at slow, more of the cycle and leaves more time for the hold of its inputs.
set sram_taps {}
set index 0
foreach iterm $sram_pins {
  lassign [pin_xy $iterm] x y
  set side [expr {$x < $centre_x ? "west" : "east"}]
  dict lappend branch_loads $side [list clock_tap_sram$index $x $y $iterm]
  lappend sram_taps clock_tap_sram$index
  incr index
}

# Branches of the horizontal arm, at the middle of their loads
foreach side {west east} {
  set loads [dict get $branch_loads $side]
  lassign [centroid [lmap load $loads { lrange $load 1 2 }]] x y
  set branch [clock_buffer clock_branch_$side $clock_trunk_buffer $spine $x $y]
  foreach load $loads {
    lassign $load name x y sram_pin
    if {[string match clock_tap_sram* $name]} {
      set net [clock_buffer $name $clock_sram_buffer $branch $x $y]
      $sram_pin connect $net
    } else {
      set region [string range $name 10 end]
      spine_tap $region $branch $x $y [dict get $region_pins $region]
    }
  }
}

# Every clock pin of the port is on a tap now
if {[llength [$clock_net getITerms]] != 1} {
  utl::error FLW 83 "clk still drives [expr {[llength [$clock_net getITerms]] - 1}] pins besides the root"
}

# Trunk rule and protection
# The nets above the taps get twice the width and spacing. Their layers and matched lengths
# are given to the router in the global route stage.
set trunk_nets {clock_root clock_centre clock_spine clock_leg_west clock_leg_east \
  clock_branch_west clock_branch_east}
create_ndr -name clock_trunk -width *2 -spacing *2
foreach name $trunk_nets {
  assign_ndr -ndr clock_trunk -net ${name}_net
}
set feed_cells [lmap inst [$block getInsts] {
  if {![regexp {^clock_(registers|gates)_} [$inst getName]]} continue
  $inst getName
}]
set trunk_cells [concat $trunk_nets $engine_taps $spine_taps $feed_cells $sram_taps]
set_dont_touch [get_cells $trunk_cells]
set_dont_touch [get_nets [lmap name [concat $trunk_nets $engine_taps] { string cat $name _net }]]

global_connect
detailed_placement
check_placement
check_macros
check_supplies

# Trunk report
set out [open $layout_dir/reports/clock_trunk.rpt w]
puts $out [format "%-26s %-14s %10s %10s %8s  %s" cell master x_um y_um fanout drives]
foreach name $trunk_cells {
  set inst [$block findInst $name]
  set net [[$inst findITerm X] getNet]
  set loads [lmap iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set shown [expr {[llength $loads] > 3 ? "[lrange $loads 0 2] ..." : $loads}]
  puts $out [format "%-26s %-14s %10.2f %10.2f %8d  %s" $name [[$inst getMaster] getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [llength $loads] $shown]
}
close $out

save_stage 7_clock_trunk
