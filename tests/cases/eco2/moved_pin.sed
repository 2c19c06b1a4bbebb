# Moves the stall term's first buffer input from its net to the next one in the routed DEF
/^    - eco2_term1_stall_0 /s/( spare_g\([0-9]*\)_buf_1 A )/( spare_g\1_buf_1 X )/
