# Placement near the register file after ECO 1, drawn by OpenROAD from the final DEF
# The patch's cells are highlighted.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_lef $kit_dir/sg13g2_sram/lef/$master.lef
}
foreach lef $::env(BLOCK_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]

# The patch's cells from the patch stage's report
set file [open $::env(PATCH_REPORT)]
set cells {}
foreach line [split [read $file] \n] {
  set words [split $line " "]
  if {[lindex $words 0] eq "added"} {
    lappend cells [$block findInst [lindex $words 1]]
  }
}
close $file
foreach inst $cells {
  if {$inst eq "NULL"} {
    error "a cell of the patch report is not in the DEF"
  }
}

# The cells within 300 um of the median, which leaves out those at the record output
proc median {values} {
  lindex [lsort -real $values] [expr {[llength $values] / 2}]
}
set centres [lmap inst $cells {
  set box [$inst getBBox]
  list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] $inst
}]
set mx [median [lmap c $centres { lindex $c 0 }]]
set my [median [lmap c $centres { lindex $c 1 }]]
set xs {}
set ys {}
foreach c $centres {
  lassign $c x y inst
  if {abs($x - $mx) + abs($y - $my) > 300} continue
  set box [$inst getBBox]
  lappend xs [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]
  lappend ys [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]
}
set margin 40
set area [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
  [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]

gui::clear_highlights -1
foreach inst $cells {
  gui::highlight_inst [$inst getName] 0
}
save_image -area $area -resolution $::env(IMAGE_RESOLUTION) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {Misc/Instances/names false} \
  $::env(IMAGE)
