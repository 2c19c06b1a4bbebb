# Hand-off views of one level at one corner, in a session of their own
#
# With several corners loaded, a timing view would take the slow corner's clock-to-output,
# so the make target runs this once for each corner. It writes, into HANDOFF_DIR:
#   LEVEL_CORNER.spef   parasitics extracted from the final database
#   LEVEL_CORNER.lib    the timing view, from the constraints without input drivers
#   LEVEL_GRADE_CORNER.sdc
#                       the integration constraints of each speed grade: the level's functional
#                       constraints with the grade's core period, and every port budget counted
#                       from a virtual I/O clock whose source latency is the mean clock arrival
#                       at the level's registers at this corner, which the neighbours' registers
#                       must match
#   LEVEL.lef, LEVEL.v  the abstract and the netlist (slow session only)
# Environment: LEVEL, DATABASE, CORNER, CONSTRAINTS, HANDOFF_DIR, BLOCK_VIEW (the timing view
# of a hardened block at this corner, or empty), CLOCKS (the level's clocks), GRADES.
source flow/common/setup.tcl

set level $::env(LEVEL)
set corner $::env(CORNER)
set out_dir $::env(HANDOFF_DIR)
set sdc_file $::env(CONSTRAINTS)
set clocks $::env(CLOCKS)
file mkdir $out_dir

read_db $::env(DATABASE)
set block_views {}
if {$::env(BLOCK_VIEW) ne ""} {
  lappend block_views $::env(BLOCK_VIEW)
}
read_views $corner $block_views

set ::sdc_drivers 0
set ::clock_tree_built 1
read_constraints $sdc_file

# Parasitics of the corner, scaled from the rules' nominal values as sign-off scales them
source flow/common/corner_spef.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set nominal_spef $out_dir/${level}_${corner}_nominal.spef
write_spef $nominal_spef
set spef $out_dir/${level}_$corner.spef
write_corner_spef $nominal_spef $spef [dict get $rc_capacitance_scale $corner]
file delete $nominal_spef
read_spef $spef

write_timing_model -library_name ${level}_$corner -cell_name $level $out_dir/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$level.lef
  write_verilog $out_dir/$level.v
}

# Mean clock arrival at the level's registers, one corner loaded
# The integration constraints keep the input drivers, the clock port's too, so the arrival is
# taken with them: the constraints are read again with the drivers in.
set ::sdc_drivers 1
read_constraints $sdc_file
set arrivals {}
foreach clock $clocks {
  set mean [mean_clock_arrival $clock]
  if {$mean <= 0.0} {
    utl::error FLW 140 "no clock arrival at the registers of $clock"
  }
  dict set arrivals $clock $mean
  utl::info FLW 141 [format "%s %s: mean clock arrival at the registers %.3f ns" $level $corner $mean]
}

# Integration constraints
# Each line 'set NAME [at_mean_arrival CLOCK]' of the level's constraints becomes a reference
# to the virtual clock CLOCK_io, with the measured arrival as its source latency. A line that
# calls at_mean_arrival in another form, or a clock without such a line, stops the run.
set in [open $sdc_file]
set text [read $in]
close $in
set lines {}
set replaced {}
foreach line [split $text "\n"] {
  if {[regexp {^source .*/sdc\.tcl$} $line]} {
    continue
  }
  if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> name clock]} {
    if {![dict exists $arrivals $clock]} {
      utl::error FLW 142 "$sdc_file: at_mean_arrival of $clock, which is not among CLOCKS"
    }
    # The virtual clock takes its clock's period as the constraints write it, so that it
    # follows the grade's core period in each file
    if {![regexp -line "^create_clock -name $clock -period (\\S+) " $text -> period]} {
      utl::error FLW 146 "$sdc_file: no create_clock line of $clock with its period"
    }
    set latency [format %.3f [dict get $arrivals $clock]]
    lappend lines "# Registers of $clock are clocked $latency ns after the $clock pin at $corner, on the mean."
    lappend lines "create_clock -name ${clock}_io -period $period"
    lappend lines "set_clock_latency -source $latency \[get_clocks ${clock}_io\]"
    lappend lines "set $name \[list -clock ${clock}_io\]"
    lappend replaced $clock
    continue
  }
  if {[regexp {^set core_period \[expr .*\]$} $line]} {
    lappend lines "set core_period @PERIOD@"
    lappend replaced core_period
    continue
  }
  if {[string match *at_mean_arrival* $line]} {
    utl::error FLW 143 "$sdc_file: at_mean_arrival in a form that the hand-off cannot state: $line"
  }
  lappend lines $line
}
if {[string match "*core_period*" $text] && "core_period" ni $replaced} {
  utl::error FLW 145 "$sdc_file: the core period is set in a form that the hand-off cannot state"
}
foreach clock $clocks {
  if {$clock ni $replaced} {
    utl::error FLW 144 "$sdc_file: no port budget counts from $clock"
  }
}
# One file for each speed grade, GRADES being NAME:PERIOD words
foreach grade $::env(GRADES) {
  lassign [split $grade :] grade_name period
  set header [list \
    "# $level integration constraints at the $corner corner, $grade_name grade ($period ns core clock)" \
    "# Generated by flow/common/handoff.tcl from $sdc_file and the final layout; do not edit." \
    "# Neighbours clock their port registers at the stated source latency of each *_io clock," \
    "# counted from this block's clock pin." \
    ""]
  set sdc_out [open $out_dir/${level}_${grade_name}_$corner.sdc w]
  puts $sdc_out [string map [list @PERIOD@ $period] [join [concat $header $lines] "\n"]]
  close $sdc_out
}

set summary [open $out_dir/${level}_$corner.arrival w]
dict for {clock mean} $arrivals {
  puts $summary [format "%s %s %.3f" $clock $corner $mean]
}
close $summary
