# Top global placement, timing driven
source flow/common/setup.tcl
source flow/roif_top/settings.tcl

read_db $layout_dir/3_power.odb
read_views slow [list $::env(ENGINE_ABSTRACT)/road_engine_slow.lib]
source flow/common/dont_use.tcl
set ::scan_ports_free 1
read_constraints $::env(CONSTRAINTS)
source flow/roif_top/test_ports.tcl
check_macros
check_supplies
source flow/common/rc.tcl
set_routing_layers -signal $signal_layers

# RoI port registers
# The RoI port leaves 1.5 ns inside the block at 160 MHz, which the placer spent on a wire to
# the crossing, where the input registers' other loads are. They go into a band along the
# north end of the vertical arm, next to the pins, with the data register's clock gate.
set block [ord::get_db_block]
set core [$block getCoreArea]
set engines [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "road_engine"} continue
  set inst
}]
set arm_west [tcl::mathfunc::min {*}[lmap inst $engines { [$inst getBBox] xMax }]]
set arm_east [tcl::mathfunc::max {*}[lmap inst $engines { [$inst getBBox] xMin }]]
set band_height [expr {[ord::microns_to_dbu $roi_port_band]}]
set region [odb::dbRegion_create $block roi_port_registers]
odb::dbBox_create $region $arm_west [expr {[$core yMax] - $band_height}] $arm_east [$core yMax]
set group [odb::dbGroup_create $region roi_port_registers]
set members 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach pattern $roi_port_registers {
    if {[string match $pattern $name]} {
      $group addInst $inst
      incr members
      break
    }
  }
}
if {$members != [expr {48 + 3}]} {
  utl::error FLW 45 "$members RoI port registers and gates found, not 51"
}

# RoI skid registers
set region [odb::dbRegion_create $block roi_skid_registers]
# The box binds the skid alone, and the channel's other logic may share it in global
# placement. The legalizer keeps every cell outside the group out of it, so the box is taken
# off before the clock trees (8_clock_tree.tcl).
$region setRegionType INCLUSIVE
odb::dbBox_create $region {*}[roi_skid_area $block]
set group [odb::dbGroup_create $region roi_skid_registers]
set members 0
foreach inst [$block getInsts] {
  foreach pattern $roi_skid_registers {
    if {[string match $pattern [$inst getName]]} {
      $group addInst $inst
      incr members
      break
    }
  }
}
if {$members != 4 * (48 + 1)} {
  utl::error FLW 47 "$members RoI skid registers and gates found, not [expr {4 * 49}]"
}
# The logic that the skid registers drive, two cells deep, which is the read mux towards the
# queue, joins them, so that it fills the channel above the SRAM as it did in release 1.6
set drivers 0
set sources [$group getInsts]
foreach depth {1 2} {
  set next {}
  foreach inst $sources {
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      foreach iterm [[$output getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        set master [$load getMaster]
        if {[$load getGroup] ne "NULL" || [$master isBlock] || [$master isSequential]} continue
        $group addInst $load
        lappend next $load
        incr drivers
      }
    }
  }
  set sources $next
}
utl::info FLW 48 "$drivers cells that the RoI skid registers drive placed with them"

global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max > $layout_dir/reports/global_place_slack.rpt
report_tns >> $layout_dir/reports/global_place_slack.rpt

save_stage 4_global_place
