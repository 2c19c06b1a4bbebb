# The reset of group 05's flop moved from the group's tie-high to its last tie-low
/^ *- spare_g05_hi /s/ ( spare_g05_sdfrbpq_1 RESET_B )//
/^ *- spare_g05_lo_4 /s/( spare_g05_tielo_4 L_LO )/& ( spare_g05_sdfrbpq_1 RESET_B )/
