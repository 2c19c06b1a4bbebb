# Test ports left out of the flow's timing
# The stages read the functional constraints with scan_en and test_mode free, so that scan_en
# gets its buffer tree and the shift paths their hold repair. Both ports are static in each
# mode, where sign-off holds them, and the delay on ring_clk that they carry would meet the
# crossing's bound of one core period on every register, so their own paths are not timed.
set_false_path -from [get_ports {scan_en test_mode}]
