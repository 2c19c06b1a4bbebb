# Group 05's second inverter moved from the last tie-low onto the first, which then carries 9 pins
/^NETS /,/^END NETS/s/ ( spare_g05_inv_2 A )//
/^ *- spare_g05_lo_1 /s/( spare_g05_tielo_1 L_LO )/& ( spare_g05_inv_2 A )/
