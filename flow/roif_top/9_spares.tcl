# Top spare cells and the revision bits' place, after the clock trees and their repair
source flow/common/setup.tcl
source flow/roif_top/settings.tcl
source flow/common/spares.tcl

read_db $layout_dir/9_clock_repair.odb
set block [ord::get_db_block]
set reports $layout_dir/reports

# Keep-outs
# The rows stop at the macros' halos and the plain channels hold no rows. The RoI port's band
# keeps its sites for the port registers, and the trunk's cells keep room for their wires.
set keepouts {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
# The RoI skid's box, whose region the clock tree stage took off, stays clear too: spares
# there broke the descriptor queue's read path.
lappend keepouts [roi_skid_area $block]
set clearance [ord::microns_to_dbu $spare_trunk_clearance]
set trunk_cells 0
foreach inst [$block getInsts] {
  if {![string match clock_* [$inst getName]] || [$inst getPlacementStatus] ne "FIRM"} continue
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
    [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
  incr trunk_cells
}
utl::info FLW 145 "[llength [$block getRegions]] regions, the RoI skid's box and $trunk_cells trunk cells kept clear"

# Revision bits
# Each bit's tie-high and tie-low stand side by side, and the eight pairs go into the free
# sites nearest the register file's middle.
set pairs [dict create]
set file_x {}
set file_y {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {gen_revision\\?\[([0-9]+)\\?\]\.u_bit\.u_(high|low)$} $name -> bit side]} {
    dict set pairs $bit $side $inst
  } elseif {[string match u_ring.u_register_file.* $name]} {
    set box [$inst getBBox]
    lappend file_x [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend file_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
if {[dict size $pairs] != 8 || ![llength $file_x]} {
  utl::error FLW 146 "found [dict size $pairs] revision bits and [llength $file_x] register file cells"
}
set middle_x [expr {int([tcl::mathfunc::round [expr {[::tcl::mathop::+ {*}$file_x] / double([llength $file_x])}]])}]
set middle_y [expr {int([tcl::mathfunc::round [expr {[::tcl::mathop::+ {*}$file_y] / double([llength $file_y])}]])}]
set revision_cells [concat {*}[lmap bit [lsort -integer [dict keys $pairs]] {
  list [dict get $pairs $bit high] [dict get $pairs $bit low]
}]]
spare_free_intervals $keepouts $revision_cells
foreach {high low} $revision_cells {
  spare_place_run [list $high $low] $middle_x $middle_y [ord::microns_to_dbu $spare_window]
}
set out [open $reports/revision_bits.rpt w]
puts $out "register file middle: [ord::dbu_to_microns $middle_x] [ord::dbu_to_microns $middle_y] um"
foreach inst $revision_cells {
  puts $out [format "%-56s %-14s %10.2f %10.2f" [$inst getName] [[$inst getMaster] getName] \
    [ord::dbu_to_microns [lindex [$inst getLocation] 0]] [ord::dbu_to_microns [lindex [$inst getLocation] 1]]]
}
close $out

# Spare groups
place_spare_groups $spare_pitch $spare_cover $spare_window $keepouts $reports/spares.rpt
spare_clock_leaves clk $spare_reach $spare_window $reports/spare_clock_leaves.rpt
global_connect
check_supplies
check_placement -verbose -report_file $reports/spares_placement.rpt
report_design_area > $reports/spares_area.rpt

save_stage 9_spares
