# Engine abstract for the top: LEF and the timing view of one corner a session
# With several corners loaded, every view would take the slow clock-to-output, which hides
# hold misses at the top, so the make target runs this once for each corner.
source flow/common/setup.tcl
source flow/road_engine/settings.tcl

set corner $::env(CORNER)
set abstract_dir $::env(ABSTRACT_DIR)
file mkdir $abstract_dir

read_db $layout_dir/10_fill.odb
read_views $corner

# The view keeps the scan arcs, and it leaves out the input drivers, whose cell would be
# counted into every arc of the view.
set ::scan_ports_free 1
set ::sdc_drivers 0
set ::clock_tree_built 1
read_constraints $::env(CONSTRAINTS)

# Parasitics of the corner
# The rules give nominal values, and sign-off reads capacitance 12% over them at slow and 12%
# under at fast, so the view is timed on a copy scaled alike.
source flow/common/corner_spef.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $abstract_dir/road_engine_${corner}_nominal.spef
write_corner_spef $abstract_dir/road_engine_${corner}_nominal.spef $abstract_dir/road_engine_$corner.spef \
  [dict get $rc_capacitance_scale $corner]
read_spef $abstract_dir/road_engine_$corner.spef

write_timing_model -library_name road_engine_$corner -cell_name road_engine \
  $abstract_dir/road_engine_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $abstract_dir/road_engine.lef
}
