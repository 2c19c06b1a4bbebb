# Both units in the proof top, written as an AIGER model, run as yosys -c in the proof's folder
yosys -import

read_rtlil gold.il
read_rtlil gate.il
read_verilog -sv -formal proof_top.v
hierarchy -top proof_top
yosys proc
flatten
check -assert

# Time
# clk and rst_n are free in every step, so that edges, stopped clocks and reset pulses
# between edges all occur.
clk2fflogic

# Both designs start from the same state, with every register at 0
setundef -zero -init
opt -fast
techmap
opt -fast
dffunmap
aigmap
opt_clean
stat
write_aiger -zinit -ywmap proof.ywmap proof.aig
