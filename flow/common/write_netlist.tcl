# Verilog netlist of one saved stage, for the equivalence check
read_db $::env(STAGE_DB)
write_verilog $::env(NETLIST_OUT)
