# Options of the clock tree builder that only the team's router takes
# Its tree builder spends skew on timing unless -max_skew bounds it, so each level's
# cts_max_skew setting is passed on here.
set clock_tree_options [list -max_skew $cts_max_skew]
