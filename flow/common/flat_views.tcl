# Netlist and parasitics of a routed level, for timing both levels as one design
# The parasitics come from the platform's extraction rules, which hold one set of values,
# so the same file serves every corner.
source flow/common/setup.tcl

read_db $::env(DATABASE)
write_verilog $::env(NETLIST_OUT)
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF_OUT)
