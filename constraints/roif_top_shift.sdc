# roif_top, scan shift
source /opt/signoff/sdc.tcl

# Tester clocks
set period 40.0
create_clock -name clk -period $period [get_ports clk]
create_clock -name ring_clk -period $period [get_ports ring_clk]
set_clock_uncertainty -setup 0.22 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk ring_clk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test ports
# Shift holds scan_en and test_mode high, which opens every clock gate and takes every
# reset straight from its pin. The flow sets scan_ports_free to 1 and leaves them free
# instead, so that one run repairs both kinds of path.
if {![info exists ::scan_ports_free] || !$::scan_ports_free} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# Drivers and loads
# Timing views of the top are written with sdc_drivers set to 0, because the clock
# port's driver would otherwise be counted into every arc of the view.
if {![info exists ::sdc_drivers] || $::sdc_drivers} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# Every port a quarter of the tester period from the mean clock arrival
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]
set budget [expr {0.25 * $period}]

# Core domain ports
# Chain 20 lies in the ring domain and the other chains in the core domain.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 20} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_inputs [get_ports [concat roi_in_* hit_a_* hit_b_* rec_out_* rst_n scan_en test_mode $core_scan_in] -filter "direction == input"]
set core_outputs [get_ports [concat roi_in_* hit_a_* hit_b_* rec_out_* $core_scan_out] -filter "direction == output"]
set_input_delay {*}$core -max $budget $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max $budget $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# Ring domain ports
set ring_inputs [get_ports {ring_in_* ring_rst_n scan_in[20]}]
set ring_outputs [get_ports {ring_out_* scan_out[20]}]
set_input_delay {*}$ring -max $budget $ring_inputs
set_input_delay {*}$ring -min 0.0 $ring_inputs
set_output_delay {*}$ring -max $budget $ring_outputs
set_output_delay {*}$ring -min 0.0 $ring_outputs
# scan_en and test_mode reach both domains, so they have a delay on each clock.
set_input_delay {*}$ring -max $budget -add_delay [get_ports {scan_en test_mode}]
set_input_delay {*}$ring -min 0.0 -add_delay [get_ports {scan_en test_mode}]

# Ring crossing
# The speed grade's core period: 7.30 ns at 137 MHz, 6.25 ns at 160 MHz. Each grade's
# sign-off configuration sets core_period_ns; the flow, which builds at 6.25 ns, passes
# CORE_PERIOD_NS in the environment. The hand-off writes this line with the grade's figure.
set core_period [expr {[info exists ::core_period_ns] ? $::core_period_ns : $::env(CORE_PERIOD_NS)}]
# The tester's clocks are taken as unrelated as the functional ones, and the paths between
# them are the same synchronizer inputs and FIFO words. They keep the functional bound of one
# core period, without the clock trees, in place of their setup check, and have no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] $core_period
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] $core_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
