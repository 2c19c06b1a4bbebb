# Options of the clock tree builder that only the team's router takes
# Its tree builder spends skew on timing unless -max_skew bounds it, so each level's
# cts_max_skew setting is passed on here, and so is the slew aim at the registers,
# cts_max_slew, where a level sets one.
set clock_tree_options [list -max_skew $cts_max_skew]
if {[info exists cts_max_slew]} {
  lappend clock_tree_options -max_slew $cts_max_slew
}
