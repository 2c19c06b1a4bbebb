# One spare of group 05 left PLACED, so a later placement may move it
/^COMPONENTS /,/^END COMPONENTS/s/^\( *- spare_g05_nand2_1 sg13g2_nand2_1 + \)FIXED/\1PLACED/
