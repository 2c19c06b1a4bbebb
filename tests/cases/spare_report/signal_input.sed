# Input A of group 05's first NAND moved from its tie-low onto the port net cfg_addr[2], as a
# change that uses the spare would move it
/^NETS /,/^END NETS/s/ ( spare_g05_nand2_1 A )//
/^ *- cfg_addr\[2\] /s/( PIN cfg_addr\[2\] )/& ( spare_g05_nand2_1 A )/
