# Drops the record output's ready_q register from a synthesized netlist
/^  sg13g2_[a-z0-9_]+ \\u_merger\.u_output\.ready_q\$/ { skipping = 1 }
skipping { if ($0 ~ /\);/) skipping = 0; next }
{ print }
