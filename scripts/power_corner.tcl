# Power of a routed level at one corner, on the sign-off workload's activity

proc stop {message} {
  puts stderr "power_corner: $message"
  exit 2
}

proc need_file {path what} {
  if {$path eq "" || ![file readable $path]} {
    stop "no $what: '$path'"
  }
  return $path
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    stop "$name is not set"
  }
  return $default
}

set level [setting LEVEL]
set corner [setting CORNER]
set layout [need_file [setting LAYOUT] "final layout"]
set spef [need_file [setting SPEF] "parasitics for $corner"]
set activity_file [need_file [setting ACTIVITY] "activity file"]
set constraints [need_file [setting CONSTRAINTS] "constraints"]
set out_dir [setting OUT_DIR]
set block_master [setting BLOCK_MASTER road_engine]
set least_annotated 0.95

# Views of the corner
# Cells and SRAMs come from the open flow's package of the kit where it has them, as the
# layout reads them, else from the kit. The SRAMs are characterized at -55 C for the fast
# corner, the cells at -40 C.
array set cell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set sram_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
if {![info exists cell_corner($corner)]} {
  stop "unknown corner '$corner', expected slow, typ or fast"
}
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_masters {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist}

proc kit_view {kind name} {
  global platform_dir kit_dir
  foreach path [list $platform_dir/$kind/$name {*}[glob -nocomplain $kit_dir/*/$kind/$name]] {
    if {[file readable $path]} {
      return $path
    }
  }
  stop "no $kind view $name in the kit"
}

set lefs [list [kit_view lef sg13g2_tech.lef] [kit_view lef sg13g2_stdcell.lef]]
set libraries [list [kit_view lib sg13g2_stdcell_$cell_corner($corner).lib]]
foreach master $sram_masters {
  lappend lefs [kit_view lef $master.lef]
  lappend libraries [kit_view lib ${master}_$sram_corner($corner).lib]
}
set block_table ""
if {[info exists ::env(BLOCK_VIEW)] && $::env(BLOCK_VIEW) ne ""} {
  lappend lefs [need_file [setting BLOCK_LEF] "$block_master abstract"]
  lappend libraries [need_file $::env(BLOCK_VIEW) "$block_master view at $corner"]
  set block_table [need_file [setting BLOCK_TABLE] "$block_master power table at $corner"]
}

# Design
if {[catch {
  foreach library $libraries {
    read_liberty $library
  }
  foreach lef $lefs {
    read_lef $lef
  }
  read_def $layout
  set_cmd_units -time ns -capacitance pF -resistance kOhm
  # Only the constraints' drivers and loads are kept. With clocks the timer would take the
  # clock pins as ideal, with no slew, which moved the engine's total by 1%; sign-off's
  # power run has no clocks and no constant test ports either.
  set ::scan_ports_free 1
  read_sdc $constraints
  delete_clock [all_clocks]
  read_spef $spef
} message]} {
  stop "cannot load the design: $message"
}
puts "power_corner: $level at $corner"
puts "power_corner: views [join $libraries {, }]"
puts "power_corner: parasitics $spef"

# Workload activity
# The file is read as data: only lines that set one entry, a rate in transitions per second
# and the share of time high, count. Names use dots for the hierarchy and no escapes.
set activity [dict create]
set skipped 0
set stream [open $activity_file]
while {[gets $stream line] >= 0} {
  if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name rate duty]} {
    if {![string is double -strict $rate] || ![string is double -strict $duty]} {
      close $stream
      stop "unreadable activity line: $line"
    }
    dict set activity [subst -nocommands -novariables $name] [list $rate $duty]
  } else {
    incr skipped
  }
}
close $stream
if {[dict size $activity] == 0} {
  stop "no activity entries in $activity_file"
}
puts "power_corner: [dict size $activity] activity entries, $skipped other lines left unread"

proc activity_key {object} {
  string map {\\ {} / .} [get_full_name $object]
}

# Activity on each pin
# The timer takes a density in transitions per command time unit (ns).
set pins 0
set annotated 0
foreach port [get_ports *] {
  if {[get_property $port direction] ne "input"} continue
  set key [activity_key $port]
  if {[dict exists $activity $key]} {
    lassign [dict get $activity $key] rate duty
    set_power_activity -input_ports $port -density [expr {$rate * 1e-9}] -duty $duty
  }
}
foreach inst [get_cells *] {
  if {[get_property $inst is_hierarchical]} continue
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    incr pins
    set key [activity_key $pin]
    if {[dict exists $activity $key]} {
      lassign [dict get $activity $key] rate duty
      set_power_activity -pins $pin -density [expr {$rate * 1e-9}] -duty $duty
      incr annotated
    }
  }
}
if {$pins == 0} {
  stop "no connected pins in $layout"
}
set share [expr {double($annotated) / $pins}]
puts [format "power_corner: activity on %d of %d pins (%.2f%%)" $annotated $pins [expr {100 * $share}]]
if {$share < $least_annotated} {
  stop [format "only %.2f%% of pins have activity, at least %.0f%% needed" [expr {100 * $share}] \
    [expr {100 * $least_annotated}]]
}

# Instance table
file mkdir $out_dir
set table [open $out_dir/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set sums {0.0 0.0 0.0 0.0}
set blocks 0
set missing_views {}
foreach inst [get_cells *] {
  if {[get_property $inst is_hierarchical]} continue
  set cell [get_property $inst ref_name]
  if {[get_lib_cells -quiet -of_objects $inst] eq ""} {
    lappend missing_views $cell
    continue
  }
  set power [sta::instance_power $inst [sta::cmd_scene]]
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $cell {*}$power] \t]
  set sums [lmap sum $sums part $power { expr {$sum + $part} }]
  if {$cell eq $block_master} {
    incr blocks
  }
}
close $table
if {[llength $missing_views]} {
  stop "no Liberty view for [lsort -unique $missing_views]"
}

# Hardened blocks at their own tables' totals
set block_w 0.0
if {$block_table ne ""} {
  set stream [open $block_table]
  gets $stream header
  if {[lindex [split $header \t] end] ne "total_w"} {
    stop "$block_table has no total_w column"
  }
  while {[gets $stream line] >= 0} {
    set block_w [expr {$block_w + [lindex [split $line \t] end]}]
  }
  close $stream
  if {$blocks == 0} {
    stop "a block table was given but the level holds no $block_master"
  }
} elseif {$blocks} {
  stop "$level holds $blocks $block_master instances and no BLOCK_TABLE was given"
}
lassign $sums internal switching leakage cells_w
set total_w [expr {$cells_w + $blocks * $block_w}]

set stream [open $out_dir/total.json w]
puts $stream "{"
puts $stream "  \"level\": \"$level\","
puts $stream "  \"corner\": \"$cell_corner($corner)\","
puts $stream "  \"layout\": \"$layout\","
puts $stream "  \"parasitics\": \"$spef\","
puts $stream "  \"activity\": \"$activity_file\","
puts $stream "  \"pins\": $pins,"
puts $stream "  \"annotated_pins\": $annotated,"
puts $stream [format "  \"internal_power_mw\": %.6f," [expr {$internal * 1e3}]]
puts $stream [format "  \"switching_power_mw\": %.6f," [expr {$switching * 1e3}]]
puts $stream [format "  \"leakage_power_mw\": %.6f," [expr {$leakage * 1e3}]]
puts $stream [format "  \"cells_power_mw\": %.6f," [expr {$cells_w * 1e3}]]
puts $stream "  \"blocks\": $blocks,"
puts $stream [format "  \"block_power_mw\": %.6f," [expr {$block_w * 1e3}]]
puts $stream [format "  \"power_mw\": %.6f" [expr {$total_w * 1e3}]]
puts $stream "}"
close $stream
puts [format "power_corner: %s at %s: %.3f mW (cells %.3f mW, %d blocks at %.3f mW)" $level \
  $cell_corner($corner) [expr {$total_w * 1e3}] [expr {$cells_w * 1e3}] $blocks [expr {$block_w * 1e3}]]
