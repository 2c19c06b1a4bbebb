# Scan chains stitched by location on the loaded, globally placed design
# Each entry of scan_chains names a clock and the bits of scan_in and scan_out that carry its
# chains. The clock's scan flops are cut into that many strips of equal count along x, and
# each strip is walked in bands along y, alternating direction, so that a chain links
# neighbours. Chains never mix clocks and never end on a synchronizer's first stage.

set block [ord::get_db_block]
set band [ord::microns_to_dbu $scan_band_um]

proc scan_flop_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Scan flops by clock
set flop_clock {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[$inst findITerm SCD] eq "NULL"} continue
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  if {[llength $clocks] != 1} {
    utl::error FLW 20 "[$inst getName] is clocked by {$clocks}, not by exactly one clock"
  }
  dict lappend flop_clock [lindex $clocks 0] $inst
}
set all_scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr all_scan_flops
  }
}
set clocked [tcl::mathop::+ 0 {*}[lmap {clock flops} $flop_clock { llength $flops }]]
if {$clocked != $all_scan_flops} {
  utl::error FLW 21 "[expr {$all_scan_flops - $clocked}] scan flops have no clock"
}
foreach clock [dict keys $flop_clock] {
  if {![dict exists $scan_chains $clock]} {
    utl::error FLW 22 "clock $clock has scan flops but no chain"
  }
}

dict for {clock flops} $flop_clock {
  foreach inst $flops {
    set flop_clock_of([$inst getName]) $clock
  }
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The cell that really drives a net, behind the buffers and inverters that repair added
proc net_source {net} {
  for {set depth 0} {$depth < 1000} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm A]
    if {![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]] || [$input getNet] eq "NULL"} {
      return $driver
    }
    set net [$input getNet]
  }
  return ""
}

proc is_constant {net} {
  set source [net_source $net]
  expr {$source ne "" && [string match sg13g2_tie* [[$source getMaster] getName]]}
}

# First stages of synchronizers: by name, or fed from a register of another clock or a tie
proc first_stage {inst clock} {
  global sync_first_stage flop_clock_of
  if {[string match $sync_first_stage [$inst getName]]} {
    return 1
  }
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  if {[is_constant $net]} {
    return 1
  }
  set source [net_source $net]
  expr {$source ne "" && [info exists flop_clock_of([$source getName])] &&
        $flop_clock_of([$source getName]) ne $clock}
}

# Removes the cells that held a scan output at a constant, as far as nothing else reads them
proc release_constant {net bit} {
  if {$net eq "NULL"} {
    return
  }
  if {![is_constant $net]} {
    utl::error FLW 26 "scan_out\[$bit\] is not held by a tie, so the netlist drives it with logic"
  }
  while {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    set driver [net_driver $net]
    set input [$driver findITerm A]
    set source [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    if {$source eq "NULL"} {
      return
    }
    set net $source
  }
}

proc band_order {row forward} {
  if {$forward} {
    return [lsort -integer -index 1 $row]
  }
  lsort -integer -decreasing -index 1 $row
}

proc output_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_q_[$inst getName]"]
    $q connect $net
  }
  return $net
}

set report [open $layout_dir/reports/scan_chains.rpt w]
dict for {clock chains} $scan_chains {
  set flops {}
  foreach inst [dict get $flop_clock $clock] {
    lassign [scan_flop_centre $inst] x y
    lappend flops [list $inst $x $y]
  }
  set flops [lsort -integer -index 1 $flops]
  set count [llength $flops]
  set strips [llength $chains]
  # Longer chains are still stitched, so that the layout goes on; the floorplan check fails them.
  if {$count > $strips * $max_chain_length} {
    utl::warn FLW 23 "$count flops on $clock need more than $strips chains of $max_chain_length"
  }

  for {set strip 0} {$strip < $strips} {incr strip} {
    set bit [lindex $chains $strip]
    set first [expr {$strip * $count / $strips}]
    set last [expr {($strip + 1) * $count / $strips - 1}]
    set members [lsort -integer -index 2 [lrange $flops $first $last]]

    # Serpentine over bands
    set order {}
    set row {}
    set row_band -1
    set forward 1
    foreach member $members {
      set member_band [expr {[lindex $member 2] / $band}]
      if {$member_band != $row_band && [llength $row]} {
        lappend order {*}[band_order $row $forward]
        set forward [expr {!$forward}]
        set row {}
      }
      set row_band $member_band
      lappend row $member
    }
    lappend order {*}[band_order $row $forward]
    set chain [lmap member $order { lindex $member 0 }]

    # Start at the end nearer the scan input
    set scan_in [$block findBTerm "scan_in\[$bit\]"]
    set scan_out [$block findBTerm "scan_out\[$bit\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      utl::error FLW 24 "no port scan_in\[$bit\] or scan_out\[$bit\]"
    }
    set in_box [$scan_in getBBox]
    lassign [scan_flop_centre [lindex $chain 0]] x0 y0
    lassign [scan_flop_centre [lindex $chain end]] x1 y1
    set px [$in_box xMin]
    set py [$in_box yMin]
    if {abs($x1 - $px) + abs($y1 - $py) < abs($x0 - $px) + abs($y0 - $py)} {
      set chain [lreverse $chain]
    }

    # Keep a synchronizer's first stage off the end
    set end_index [expr {[llength $chain] - 1}]
    while {$end_index >= 0 && [first_stage [lindex $chain $end_index] $clock]} {
      incr end_index -1
    }
    if {$end_index < 0} {
      utl::error FLW 25 "chain $bit holds only synchronizer first stages"
    }
    set tail [lindex $chain $end_index]
    set chain [lreplace $chain $end_index $end_index]
    lappend chain $tail

    # Wire it
    set from_net [$scan_in getNet]
    foreach inst $chain {
      set scd [$inst findITerm SCD]
      if {[$scd getNet] ne "NULL"} {
        $scd disconnect
      }
      $scd connect $from_net
      set from_net [output_net $inst]
    }

    # The scan output leaves its constant in the netlist: a tie, or a buffer from a tie
    set old_net [$scan_out getNet]
    $scan_out disconnect
    release_constant $old_net $bit

    $scan_out connect $from_net

    puts $report "chain $bit clock $clock length [llength $chain] first [[lindex $chain 0] getName] last [[lindex $chain end] getName]"
    utl::info FLW 27 "chain $bit on $clock: [llength $chain] flops"
  }
}
close $report
