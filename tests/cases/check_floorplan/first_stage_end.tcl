# Appended to the top's layout settings: the last flop of chain 20 is taken for a
# synchronizer's first stage (the runner puts its name in place of LAST_FLOP)
set sync_first_stage LAST_FLOP
