# Kit views, session settings and the stops that every layout stage uses

set_thread_count 4

# Views
# The layout reads the kit as the open flow packages it, which is what sign-off reads, and
# the kit's own folders only for the SRAMs that package leaves out. The two technology LEFs
# name their generated vias differently, so a DEF made with the other one does not read back.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_masters {
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
}

proc kit_file {kind name} {
  global platform_dir kit_dir
  if {[file exists $platform_dir/$kind/$name]} {
    return $platform_dir/$kind/$name
  }
  set found [glob -nocomplain $kit_dir/*/$kind/$name]
  if {[llength $found] != 1} {
    utl::error FLW 7 "no $kind view $name in the kit"
  }
  lindex $found 0
}

# Corners
# The SRAMs are characterized at -55 C for the fast corner, the cells at -40 C.
set cell_corner(slow) slow_1p08V_125C
set cell_corner(typ) typ_1p20V_25C
set cell_corner(fast) fast_1p32V_m40C
set sram_corner(slow) slow_1p08V_125C
set sram_corner(typ) typ_1p20V_25C
set sram_corner(fast) fast_1p32V_m55C

set layout_dir $::env(LAYOUT_DIR)
file mkdir $layout_dir/reports

proc read_kit_lefs {} {
  global sram_masters
  read_lef [kit_file lef sg13g2_tech.lef]
  read_lef [kit_file lef sg13g2_stdcell.lef]
  foreach master $sram_masters {
    read_lef [kit_file lef $master.lef]
  }
}

# Liberty of one corner, with the timing views of hardened blocks after the kit's
proc read_views {corner {block_views {}}} {
  global sram_masters cell_corner sram_corner
  read_liberty [kit_file lib sg13g2_stdcell_$cell_corner($corner).lib]
  foreach master $sram_masters {
    read_liberty [kit_file lib ${master}_$sram_corner($corner).lib]
  }
  foreach view $block_views {
    read_liberty $view
  }
}

# Constraints
# A constraint that names nothing only warns in the timer, so the messages of read_sdc are
# caught and any such warning stops the run.
proc read_constraints {sdc_file {mode ""}} {
  utl::teeStringBegin
  if {$mode eq ""} {
    read_sdc $sdc_file
  } else {
    read_sdc -mode $mode $sdc_file
  }
  set messages [utl::teeStringEnd]
  set faults {}
  foreach line [split $messages "\n"] {
    if {[regexp {not found|does nothing|no clock|matches no} $line]} {
      lappend faults $line
    }
  }
  if {[llength $faults]} {
    utl::error FLW 1 "[llength $faults] constraints in $sdc_file match nothing:\n[join $faults \n]"
  }
}

proc check_constrained {report_file} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
  set text [utl::teeStringEnd]
  set out [open $report_file w]
  puts $out $text
  close $out
  set faults [lsearch -all -inline -regexp [split $text "\n"] {^(Warning|Error): }]
  if {[llength $faults]} {
    utl::error FLW 2 "check_setup: [join $faults "; "] (see $report_file)"
  }
}

# Every supply pin on a net of its own kind
proc check_supplies {} {
  set faults 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        if {$faults < 20} {
          utl::warn FLW 3 "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
        }
        incr faults
      }
    }
  }
  if {$faults} {
    utl::error FLW 4 "$faults supply pins are not on a supply net"
  }
}

# Macros placed, fixed, inside the core, on the track grid and apart from each other
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set faults {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ne "FIRM"} {
      lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    set x [$box xMin]
    set y [$box yMin]
    if {$x % [ord::microns_to_dbu 0.48] || $y % [ord::microns_to_dbu 0.42]} {
      lappend faults "$name at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) is off the track grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name $box
  }
  if {[llength $faults]} {
    utl::error FLW 5 "illegal macros:\n[join $faults \n]"
  }
  utl::info FLW 6 "[expr {[llength $boxes] / 2}] macros placed and legal"
}

# Standard-cell and macro area of the design, in um2
proc cell_and_macro_area {} {
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  list $cell_area $macro_area
}

# Liberty of several corners in one session, one scene each, for repairs that must hold at
# all of them. block_views maps a corner to the timing views of hardened blocks.
proc read_corner_views {corners {block_views {}}} {
  global sram_masters cell_corner sram_corner corner_libraries
  define_corners {*}$corners
  foreach corner $corners {
    set known [lmap library [get_libs -quiet *] { get_name $library }]
    read_liberty -corner $corner [kit_file lib sg13g2_stdcell_$cell_corner($corner).lib]
    foreach master $sram_masters {
      read_liberty -corner $corner [kit_file lib ${master}_$sram_corner($corner).lib]
    }
    if {[dict exists $block_views $corner]} {
      foreach view [dict get $block_views $corner] {
        read_liberty -corner $corner $view
      }
    }
    set corner_libraries($corner) [lmap library [get_libs *] {
      if {[get_name $library] in $known} continue
      get_name $library
    }]
  }
}

# Constraints of a further mode, timed as scenes MODE_CORNER with the libraries that
# read_corner_views read for each corner. The mode is read as sign-off reads it, with the
# test ports held. Commands go back to the main mode afterwards.
proc read_mode_constraints {mode sdc_file corners main_mode} {
  global corner_libraries
  set free [expr {[info exists ::scan_ports_free] && $::scan_ports_free}]
  set ::scan_ports_free 0
  read_constraints $sdc_file $mode
  set ::scan_ports_free $free
  foreach corner $corners {
    define_scene ${mode}_$corner -mode $mode -liberty $corner_libraries($corner)
  }
  set_mode $main_mode
}

proc save_stage {name} {
  global layout_dir
  write_db $layout_dir/$name.odb
  write_def $layout_dir/$name.def
}

# Worst setup endpoints, summed up by the units at both ends of their paths
proc unit_of {name} {
  set cut [string last / $name]
  if {$cut < 0} {
    return ports
  }
  set inst [string range $name 0 [expr {$cut - 1}]]
  if {[regexp {^([^./]+)[./]} $inst -> unit]} {
    return $unit
  }
  return "own registers"
}

proc report_unit_slack {report_file count} {
  set worst {}
  set ends {}
  foreach path [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 \
      -sort_by_slack] {
    set slack [get_property $path slack]
    set key "[unit_of [get_full_name [get_property $path startpoint]]] -> [unit_of [get_full_name [get_property $path endpoint]]]"
    if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
      dict set worst $key $slack
    }
    dict incr ends $key
  }
  set out [open $report_file w]
  puts $out [format "%-60s %8s %10s" "from unit -> to unit" endpoints "worst ns"]
  foreach {key slack} [lsort -stride 2 -index 1 -real $worst] {
    puts $out [format "%-60s %8d %10.3f" $key [dict get $ends $key] $slack]
  }
  close $out
}

# Worst and total negative setup and hold slack at each corner, recovery and removal included
proc report_corner_slack {report_file corners} {
  set out [open $report_file w]
  puts $out [format "%-8s %-6s %10s %10s %8s" corner check "worst ns" "total ns" failing]
  foreach corner $corners {
    foreach {check side} {setup max hold min} {
      set worst {}
      foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1] {
        lappend worst [get_property $path slack]
      }
      set total 0.0
      set failing 0
      foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1000000 \
          -endpoint_path_count 1 -slack_max 0] {
        set total [expr {$total + [get_property $path slack]}]
        incr failing
      }
      puts $out [format "%-8s %-6s %10.3f %10.3f %8d" $corner $check \
        [tcl::mathfunc::min {*}$worst] $total $failing]
    }
  }
  close $out
}

# Setup slack of every endpoint at one scene, worst first, with the startpoint of its worst path
proc report_endpoint_slack {report_file scene} {
  set out [open $report_file w]
  puts $out "# scene $scene: endpoint, setup slack in ns, startpoint"
  foreach path [find_timing_paths -path_delay max -scenes $scene -group_path_count 1000000 \
      -endpoint_path_count 1 -sort_by_slack] {
    puts $out [format "%s\t%.4f\t%s" [get_full_name [get_property $path endpoint]] \
      [get_property $path slack] [get_full_name [get_property $path startpoint]]]
  }
  close $out
}
