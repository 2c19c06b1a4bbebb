# Top clock trees below the spine's taps and for the ring clock, and the balance of the taps
source flow/common/setup.tcl
source flow/roif_top/settings.tcl
source flow/roif_top/clock_taps.tcl

read_db $layout_dir/7_clock_trunk.odb
set engine_dir $::env(ENGINE_ABSTRACT)
set engine_views [dict create slow $engine_dir/road_engine_slow.lib fast $engine_dir/road_engine_fast.lib]
read_corner_views $repair_corners [dict map {corner view} $engine_views { list $view }]
source flow/common/dont_use.tcl
set ::scan_ports_free 1
read_constraints $::env(CONSTRAINTS) func
source flow/roif_top/test_ports.tcl
source flow/common/rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set reports $layout_dir/reports

# The RoI skid's box
# The box holds the skid's registers and read mux where global placement put them. Kept on,
# it would keep every other cell, tree buffers too, out of it in each legalization: the trees
# of the skid's gates then stood round its edges, entry 0's with its root above bank 2 (0.93 ns
# below the gate, against 0.50 ns for a tree of 48 registers in the open), and that one group
# set the balance of every group 0.3 ns late. The box goes before the trees are built; the
# spare stage keeps out of it by the settings.
set skid_group [$block findGroup roi_skid_registers]
set skid_region [$block findRegion roi_skid_registers]
if {$skid_group eq "NULL" || $skid_region eq "NULL"} {
  utl::error FLW 94 "no RoI skid region in the placed database"
}
odb::dbGroup_destroy $skid_group
odb::dbRegion_destroy $skid_region

# Nets that get a tree
# The register and gate feeds below each spine tap, every clock gate's output and the ring
# clock. The trunk above the taps, the engines' and the SRAMs' taps are left as they are.
set feeds [lmap inst [$block getInsts] {
  if {![regexp {^clock_(registers|gates)_} [$inst getName]]} continue
  $inst getName
}]
set clock_gates {}
set gated_nets {}
foreach inst [$block getInsts] {
  if {![get_property [get_cells [$inst getName]] is_clock_gate]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net ne "NULL"} {
    lappend clock_gates $inst
    lappend gated_nets [$net getName]
  }
}
set ring_net [[[$block findBTerm ring_clk] getNet] getName]
set tree_nets [concat [lmap name $feeds { string cat $name _net }] $gated_nets [list $ring_net]]
utl::info FLW 84 "trees on [llength $feeds] feeds of the spine's taps, [llength $gated_nets] clock gates\
  and $ring_net"

# The trees are built and balanced on the fitted wire values, which extraction bears out (see
# rc.tcl). The builder's own bound on skew, where it has one, comes from the tool hook.
use_fitted_rc
estimate_parasitics -placement
set clock_tree_options {}
if {[info exists ::env(CLOCK_TREE_HOOK)]} {
  source $::env(CLOCK_TREE_HOOK)
}
clock_tree_synthesis -clk_nets $tree_nets -sink_clustering_size $cts_cluster_size \
  -distance_between_buffers $cts_buffer_distance {*}$clock_tree_options

# Clock nets left without a buffer
# The builder can leave a gate driving a few registers straight, which is no tree to
# sign-off, so such a net gets one buffer.
set clock_sinks [lmap pin [all_registers -clock_pins] { get_full_name $pin }]
foreach net_name [concat $gated_nets [list $ring_net]] {
  set loads [get_pins -of_objects [get_nets $net_name] -filter "direction == input"]
  set sinks [lmap pin $loads { if {[get_full_name $pin] ni $clock_sinks} continue; set pin }]
  if {[llength $sinks]} {
    utl::info FLW 85 "$net_name drives [llength $sinks] clock pins straight: buffered"
    insert_buffer -net $net_name -buffer_cell $cts_buffer -buffer_name clock_leaf -net_name clock_leaf
  }
}

# Clock nets over the fanout limit
# With buffers far apart the builder can give a root more than 8 loads, and it can hang the
# ring clock's leaves on the port straight. Such a net gets a buffer for each 8 of its loads,
# taken in order along the arm.
proc centroid {points} {
  set count [llength $points]
  list [expr {[tcl::mathop::+ 0 {*}[lmap point $points { lindex $point 0 }]] / $count}] \
    [expr {[tcl::mathop::+ 0 {*}[lmap point $points { lindex $point 1 }]] / $count}]
}

foreach net [concat [get_nets -of_objects [get_pins -of_objects [get_cells -quiet {clock_registers_* clock_gates_* clkbuf*}] \
    -filter "direction == output"]] [get_nets $ring_net]] {
  set loads [get_pins -of_objects $net -filter "direction == input"]
  if {[llength $loads] <= 8} continue
  set placed [lmap pin $loads {
    set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
    list [$box xMin] [$box yMin] $pin
  }]
  set placed [lsort -integer -index 0 $placed]
  set parts [expr {([llength $placed] + 7) / 8}]
  set size [expr {([llength $placed] + $parts - 1) / $parts}]
  utl::info FLW 89 "[get_full_name $net] drives [llength $loads] loads: split in $parts"
  for {set first 0} {$first < [llength $placed]} {incr first $size} {
    set part [lrange $placed $first [expr {$first + $size - 1}]]
    lassign [centroid [lmap item $part { lrange $item 0 1 }]] x y
    insert_buffer -buffer_cell $cts_buffer -load_pins [lmap item $part { lindex $item 2 }] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clock_split -net_name clock_split
  }
}
detailed_placement

# Groups to balance
# Each group is a set of clock pins below one point where delay can go in: the registers of
# a tap's register feed, the registers behind one clock gate of clk, an SRAM's tap, and the
# four engines together. The tree builder balances each tree on its own, but not the trees
# behind the gates against the rest, which come a gate and a tree later.
# A gate's delay goes after its output, so that it only switches while the gate is open. The
# gate's own clock then comes up to 0.8 ns earlier, which its enable can spare: the enables
# had at least 2.3 ns of setup slack at slow. The gates in clock_delay_ahead_gates take it
# ahead of their clock pin instead, since an input port enables them.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set groups {}
foreach name $feeds {
  if {[string match clock_registers_* $name]} {
    dict set groups $name [list $name/A [[[$block findInst $name] findITerm X] getNet] 0.0]
  }
}
foreach inst $clock_gates {
  set name [$inst getName]
  if {"clk" ni [lmap clock [get_property [get_pins $name/CLK] clocks] { get_name $clock }]} continue
  set root GCLK
  foreach pattern $clock_delay_ahead_gates {
    if {[string match $pattern $name]} {
      set root CLK
    }
  }
  dict set groups $name [list $name/$root [[$inst findITerm GCLK] getNet] 0.0]
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match clock_tap_sram* $name]} {
    dict set groups $name [list $name/A [[$inst findITerm X] getNet] $sram_clock_advance]
  }
}
set engine_taps [lsort [lmap inst [$block getInsts] {
  if {![string match clock_tap_engine* [$inst getName]]} continue
  $inst getName
}]]

# A group's net below its root, found again each time, since taking a chain buffer out after a
# gate can leave the gate's output on the buffer's net
proc group_net {group} {
  lassign [split [lindex $group 0] /] cell_name pin_name
  set inst [[ord::get_db_block] findInst $cell_name]
  [$inst findITerm [expr {$pin_name in {GCLK CLK} ? "GCLK" : "X"}]] getNet
}

proc group_arrival {group} {
  set sinks [clock_sinks_below [group_net $group]]
  mean_of [lmap iterm $sinks { get_property [pin_of $iterm] arrival_max_rise }]
}

proc engines_arrival {} {
  global engine_taps engine_views
  mean_of [lmap tap $engine_taps {
    lindex [engine_register_arrival [string map {clock_tap_ u_} $tap] $engine_views] 4
  }]
}

# A chain of delay buffers at a cell's place: ahead of an input pin, or right after a clock
# gate's output, where it only switches while the gate is open
proc add_delay {pin count name} {
  global clock_delay_buffer
  lassign [split $pin /] cell_name pin_name
  set cell [[ord::get_db_block] findInst $cell_name]
  set box [$cell getBBox]
  set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  for {set i 0} {$i < $count} {incr i} {
    if {$pin_name eq "GCLK"} {
      insert_buffer -buffer_cell $clock_delay_buffer -net [[$cell findITerm GCLK] getNet] \
        -location $location -buffer_name $name -net_name $name
    } else {
      insert_buffer -buffer_cell $clock_delay_buffer -load_pins [get_pins $pin] \
        -location $location -buffer_name $name -net_name $name
    }
  }
}

# The chain buffer next to the pin: the one that a gate's output drives, or the one that
# drives an input pin
proc nearest_delay {pin} {
  lassign [split $pin /] cell_name pin_name
  set iterm [[[ord::get_db_block] findInst $cell_name] findITerm $pin_name]
  set net [$iterm getNet]
  foreach other [$net getITerms] {
    if {$other eq $iterm} continue
    set inst [$other getInst]
    if {![string match clock_delay* [$inst getName]]} continue
    if {($pin_name eq "GCLK") == [$other isInputSignal]} {
      return [$inst getName]
    }
  }
  return ""
}

proc remove_delay {pin count} {
  for {set i 0} {$i < $count} {incr i} {
    set name [nearest_delay $pin]
    if {$name eq ""} {
      return $i
    }
    remove_buffers $name
  }
  return $count
}

# Balance
# All groups are brought up to the latest of them and the engines' registers, the SRAMs to
# sram_clock_advance ahead of that. Each round sets every group's chain to the count nearest
# its aim, adding buffers or taking out those added before, by the delay that one buffer of
# the chain gives there: clock_delay_step at first, then as measured on the group. No group
# then ends more than half a buffer from its aim, on either side.
set protected [concat [get_nets {clock_centre_net clock_spine_net clock_leg_west_net clock_leg_east_net \
  clock_branch_west_net clock_branch_east_net}] \
  [get_cells [concat [dict keys $groups] $engine_taps]]]
foreach object $protected {
  unset_dont_touch $object
}
set before [dict map {name group} $groups { group_arrival $group }]
set out [open $reports/clock_groups_before.rpt w]
foreach {name late} [lsort -real -stride 2 -index 1 $before] {
  puts $out [format "%8.3f %6d %s" $late [llength [clock_sinks_below [group_net [dict get $groups $name]]]] $name]
}
close $out
set target [tcl::mathfunc::max [engines_arrival] {*}[dict values [dict map {name late} $before {
  expr {$late + [lindex [dict get $groups $name] 2]}
}]]]
utl::info FLW 88 [format "clock groups arrive at %.3f to %.3f ns at slow, the engines' registers at\
  %.3f ns: all go to %.3f ns" [tcl::mathfunc::min {*}[dict values $before]] \
  [tcl::mathfunc::max {*}[dict values $before]] [engines_arrival] $target]
set counts {}
set steps {}
for {set round 0} {$round < 12} {incr round} {
  set pending {}
  dict for {name group} [dict merge $groups [dict create engines [list engines "" 0.0]]] {
    lassign $group root net advance
    set late [expr {$name eq "engines" ? [engines_arrival] : [group_arrival $group]}]
    set short [expr {$target - $advance - $late}]
    set step [expr {[dict exists $steps $name] ? [dict get $steps $name] : $clock_delay_step}]
    set change [expr {int(round($short / $step))}]
    set held [expr {[dict exists $counts $name] ? [dict get $counts $name] : 0}]
    set change [expr {max($change, -$held)}]
    if {$change == 0} continue
    if {$change > 0} {
      if {$name eq "engines"} {
        foreach tap $engine_taps {
          add_delay $tap/A $change clock_delay_engines
        }
      } else {
        add_delay $root $change clock_delay
      }
    } else {
      if {$name eq "engines"} {
        foreach tap $engine_taps {
          set taken [remove_delay $tap/A [expr {-$change}]]
        }
      } else {
        set taken [remove_delay $root [expr {-$change}]]
      }
      set change [expr {-$taken}]
      if {$change == 0} continue
    }
    dict incr counts $name $change
    dict set pending $name [list $late $change]
  }
  if {[dict size $pending] == 0} break
  detailed_placement
  estimate_parasitics -placement
  dict for {name change} $pending {
    lassign $change late count
    set now [expr {$name eq "engines" ? [engines_arrival] : [group_arrival [dict get $groups $name]]}]
    dict set steps $name [expr {max(0.03, ($now - $late) / $count)}]
  }
}
foreach object $protected {
  set_dont_touch $object
}
set delay_cells [get_cells -quiet clock_delay*]
if {[llength $delay_cells]} {
  set_dont_touch $delay_cells
}

# Reports
set out [open $reports/clock_groups.rpt w]
puts $out [format "%-60s %8s %8s %8s %8s %7s" group sinks before_s after_s aim_s buffers]
dict for {name group} $groups {
  lassign $group root net advance
  puts $out [format "%-60s %8d %8.3f %8.3f %8.3f %7d" $name [llength [clock_sinks_below [group_net $group]]] \
    [dict get $before $name] [group_arrival $group] [expr {$target - $advance}] \
    [expr {[dict exists $counts $name] ? [dict get $counts $name] : 0}]]
}
puts $out [format "%-60s %8d %8s %8.3f %8.3f %7d" engines 4 - [engines_arrival] $target \
  [expr {[dict exists $counts engines] ? [dict get $counts engines] : 0}]]
close $out
set balance [write_tap_report $reports/taps.rpt $engine_views]
utl::info FLW 87 [format "engine tap spread at slow %.3f ns, %d buffers of delay" [lindex $balance 0] \
  [tcl::mathop::+ 0 {*}[dict values $counts]]]

check_placement
check_macros
check_supplies

estimate_parasitics -placement
report_cts -out_file $reports/clock_tree.rpt
report_clock_latency > $reports/clock_tree_latency.rpt
report_clock_latency -include_internal_latency >> $reports/clock_tree_latency.rpt
report_clock_skew > $reports/clock_tree_skew.rpt
report_clock_skew -include_internal_latency >> $reports/clock_tree_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/clock_tree_limits.rpt

save_stage 8_clock_tree
