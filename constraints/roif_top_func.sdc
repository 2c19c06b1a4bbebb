# roif_top, functional mode
source /opt/signoff/sdc.tcl

# Clocks
# The speed grade's core period: 7.30 ns at 137 MHz, 6.25 ns at 160 MHz. Each grade's
# sign-off configuration sets core_period_ns; the flow, which builds at 6.25 ns, passes
# CORE_PERIOD_NS in the environment. The hand-off writes this line with the grade's figure.
set core_period [expr {[info exists ::core_period_ns] ? $::core_period_ns : $::env(CORE_PERIOD_NS)}]
set ring_period 40.0
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 0.22 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk ring_clk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test ports
# Functional mode holds scan_en and test_mode low. The flow sets scan_ports_free to 1 and
# leaves them free instead, so that shift paths get hold repair in the same run.
if {![info exists ::scan_ports_free] || !$::scan_ports_free} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# Drivers and loads
# Timing views of the top are written with sdc_drivers set to 0, because the clock
# port's driver would otherwise be counted into every arc of the view.
if {![info exists ::sdc_drivers] || $::sdc_drivers} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# Port budgets count from the mean clock arrival at the level's registers
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# RoI descriptors, north edge
set_input_delay {*}$core -max 4.75 [get_ports roi_in_* -filter "direction == input"]
set_input_delay {*}$core -min 0.0 [get_ports roi_in_* -filter "direction == input"]
set_output_delay {*}$core -max 4.75 [get_ports roi_in_* -filter "direction == output"]
set_output_delay {*}$core -min 0.0 [get_ports roi_in_* -filter "direction == output"]

# Hit streams, west edge
set_input_delay {*}$core -max 2.9 [get_ports {hit_a_* hit_b_*} -filter "direction == input"]
set_input_delay {*}$core -min 0.0 [get_ports {hit_a_* hit_b_*} -filter "direction == input"]
set_output_delay {*}$core -max 2.9 [get_ports {hit_a_* hit_b_*} -filter "direction == output"]
set_output_delay {*}$core -min 0.0 [get_ports {hit_a_* hit_b_*} -filter "direction == output"]

# RoI records, east edge
set_input_delay {*}$core -max 3.3 [get_ports rec_out_* -filter "direction == input"]
set_input_delay {*}$core -min 0.0 [get_ports rec_out_* -filter "direction == input"]
set_output_delay {*}$core -max 3.3 [get_ports rec_out_* -filter "direction == output"]
set_output_delay {*}$core -min 0.0 [get_ports rec_out_* -filter "direction == output"]

# Register ring, south edge
set_input_delay {*}$ring -max 20.0 [get_ports ring_in_*]
set_input_delay {*}$ring -min 0.0 [get_ports ring_in_*]
set_output_delay {*}$ring -max 20.0 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0.0 [get_ports ring_out_*]

# Resets and scan ports, a quarter of their clock's period
# Chain 20 lies in the ring domain and the other chains in the core domain.
set core_share [expr {0.25 * $core_period}]
set ring_share [expr {0.25 * $ring_period}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 20} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_test_inputs [get_ports [concat rst_n scan_en test_mode $core_scan_in]]
set_input_delay {*}$core -max $core_share $core_test_inputs
set_input_delay {*}$core -min 0.0 $core_test_inputs
set_output_delay {*}$core -max $core_share [get_ports $core_scan_out]
set_output_delay {*}$core -min 0.0 [get_ports $core_scan_out]
set_input_delay {*}$ring -max $ring_share [get_ports {ring_rst_n scan_in[20]}]
set_input_delay {*}$ring -min 0.0 [get_ports {ring_rst_n scan_in[20]}]
# scan_en and test_mode reach both domains, so they have a delay on each clock.
set_input_delay {*}$ring -max $ring_share -add_delay [get_ports {scan_en test_mode}]
set_input_delay {*}$ring -min 0.0 -add_delay [get_ports {scan_en test_mode}]
set_output_delay {*}$ring -max $ring_share [get_ports scan_out[20]]
set_output_delay {*}$ring -min 0.0 [get_ports scan_out[20]]

# Ring crossing
# clk and ring_clk are asynchronous. Every path between them either enters a synchronizer's
# first stage or carries a ring FIFO word, which the other side reads only after the cell's
# phase has passed a synchronizer of three stages. Each keeps a bound of one core period from
# launch to capture, without the clock trees, in place of its setup check, and has no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] $core_period
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] $core_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
