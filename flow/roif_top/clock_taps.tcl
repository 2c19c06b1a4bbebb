# Clock taps of the top: the registers below each tap, the engines' own clock delay and the
# tap report

proc text_between {text before after from} {
  set start [expr {[string first $before $text $from] + [string length $before]}]
  set end [string first $after $text $start]
  string range $text $start [expr {$end - 1}]
}

# Clock tree delay inside a hardened block, as its timing view gives it at a slew on its
# clock pin. The kind is max_clock_tree_path or min_clock_tree_path.
proc block_clock_latency {view pin kind slew} {
  set file [open $view]
  set text [read $file]
  close $file
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    utl::error FLW 90 "$view has no pin $pin"
  }
  set end [string first "pin(" $text [expr {$start + 1}]]
  set pin_text [string range $text $start $end]
  set at [string first "timing_type : $kind;" $pin_text]
  if {$at < 0} {
    utl::error FLW 91 "$view gives no $kind on $pin"
  }
  set template [text_between $pin_text "cell_rise(" ")" $at]
  set values [text_between $pin_text "values(\"" "\"" $at]
  set at [string first "lu_table_template($template)" $text]
  if {$at < 0} {
    utl::error FLW 92 "$view has no table template $template"
  }
  set index [text_between $text "index_1(\"" "\"" $at]
  set slews [split [string map {" " ""} $index] ,]
  set delays [split [string map {" " ""} $values] ,]

  # Linear between the table's points, flat beyond them
  if {$slew <= [lindex $slews 0]} {
    return [lindex $delays 0]
  }
  for {set i 1} {$i < [llength $slews]} {incr i} {
    set low [lindex $slews [expr {$i - 1}]]
    set high [lindex $slews $i]
    if {$slew <= $high} {
      set share [expr {($slew - $low) / ($high - $low)}]
      set before [lindex $delays [expr {$i - 1}]]
      return [expr {$before + $share * ([lindex $delays $i] - $before)}]
    }
  }
  lindex $delays end
}

# Register and SRAM clock pins below a net, through buffers, inverters and clock gates
proc clock_sinks_below {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        lappend sinks $iterm
        continue
      }
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      set gate [get_property [get_cells [$inst getName]] is_clock_gate]
      if {!$gate && [get_property $pin is_register_clock]} {
        lappend sinks $iterm
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $sinks
}

proc pin_of {iterm} {
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc mean_of {values} {
  expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}
}

# Arrival of the engines' own registers: at the engine's clock pin and through the tree
# inside it, late at slow and early at fast
proc engine_register_arrival {engine views} {
  set pin [get_pins $engine/clk]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  set inside_late [block_clock_latency [dict get $views slow] clk max_clock_tree_path \
    [get_property $pin slew_max_rise]]
  set inside_early [block_clock_latency [dict get $views fast] clk min_clock_tree_path \
    [get_property $pin slew_min_rise]]
  list $late $early $inside_late $inside_early [expr {$late + $inside_late}] [expr {$early + $inside_early}]
}

# One line for each tap: where it stands, when it switches, the clock delay below it and the
# arrival at its registers against the engines' registers (the balance). Arrivals are late
# at slow and early at fast, with the derates of the constraints.
proc write_tap_report {report_file views} {
  set block [ord::get_db_block]
  set engine_late {}
  set engine_early {}
  set lines {}
  set pin_arrivals {}
  foreach inst [lsort [lmap inst [$block getInsts] {
      if {![string match clock_tap_* [$inst getName]]} continue
      $inst getName
    }]] {
    set tap [$block findInst $inst]
    set net [[$tap findITerm X] getNet]
    set box [$tap getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set out_pin [get_pins $inst/X]
    set tap_late [get_property $out_pin arrival_max_rise]
    set tap_early [get_property $out_pin arrival_min_rise]
    set engine_iterm ""
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq $::engine_master} {
        set engine_iterm $iterm
      }
    }
    if {$engine_iterm ne ""} {
      set engine [[$engine_iterm getInst] getName]
      lassign [engine_register_arrival $engine $views] pin_late pin_early inside_late inside_early late early
      lappend engine_late $late
      lappend engine_early $early
      dict set pin_arrivals $engine $pin_late
      lappend lines [list $inst engine $x $y $tap_late $tap_early 1 $inside_late $inside_early $late $early]
      continue
    }
    set sinks [clock_sinks_below $net]
    set late [mean_of [lmap iterm $sinks { get_property [pin_of $iterm] arrival_max_rise }]]
    set early [mean_of [lmap iterm $sinks { get_property [pin_of $iterm] arrival_min_rise }]]
    set kind [expr {[[[[lindex $sinks 0] getInst] getMaster] isBlock] ? "sram" : "spine"}]
    lappend lines [list $inst $kind $x $y $tap_late $tap_early [llength $sinks] \
      [expr {$late - $tap_late}] [expr {$early - $tap_early}] $late $early]
  }
  if {[llength $engine_late] != 4} {
    utl::error FLW 93 "found [llength $engine_late] engine taps, not 4"
  }
  set target_late [mean_of $engine_late]
  set target_early [mean_of $engine_early]
  set pins [dict values $pin_arrivals]
  set spread [expr {[tcl::mathfunc::max {*}$pins] - [tcl::mathfunc::min {*}$pins]}]

  set out [open $report_file w]
  puts $out "engine clock pins, late at slow: [join [lmap {engine value} $pin_arrivals { format "%s %.3f" $engine $value }] {, }] ns"
  puts $out [format "engine tap spread at slow: %.3f ns" $spread]
  puts $out [format "engine registers: %.3f ns late at slow, %.3f ns early at fast" $target_late $target_early]
  puts $out ""
  puts $out [format "%-22s %-6s %8s %8s %8s %8s %6s %8s %8s %8s %8s %8s %8s" \
    tap kind x_um y_um tap_slow tap_fast sinks below_s below_f regs_s regs_f bal_slow bal_fast]
  foreach line $lines {
    lassign $line name kind x y tap_late tap_early count below_late below_early late early
    puts $out [format "%-22s %-6s %8.1f %8.1f %8.3f %8.3f %6d %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f" \
      $name $kind $x $y $tap_late $tap_early $count $below_late $below_early $late $early \
      [expr {$late - $target_late}] [expr {$early - $target_early}]]
  }
  puts $out ""
  puts $out "tap_slow and tap_fast: arrival at the tap's output. below: delay from there to the registers,"
  puts $out "inside the engine for an engine tap, as its timing view gives it. regs: mean arrival at the"
  puts $out "registers or SRAM clock pins. bal: regs less the engines' registers."
  close $out
  list $spread $target_late $target_early
}
