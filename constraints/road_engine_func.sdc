# road_engine, functional mode
source /opt/signoff/sdc.tcl

# Core clock
# The speed grade's core period: 7.30 ns at 137 MHz, 6.25 ns at 160 MHz. Each grade's
# sign-off configuration sets core_period_ns; the flow, which builds at 6.25 ns, passes
# CORE_PERIOD_NS in the environment. The hand-off writes this line with the grade's figure.
set core_period [expr {[info exists ::core_period_ns] ? $::core_period_ns : $::env(CORE_PERIOD_NS)}]
set period $core_period
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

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
# Timing views of the hardened engine are written with sdc_drivers set to 0, because the
# clock port's driver would otherwise be counted into every arc of the view.
if {![info exists ::sdc_drivers] || $::sdc_drivers} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# Boundary to the spine
set outside [at_mean_arrival clk]
set spine_inputs [get_ports {roi_* req_* hit_* res_* cfg_*} -filter "direction == input"]
set spine_outputs [get_ports {roi_* req_* hit_* res_* cfg_*} -filter "direction == output"]
set_input_delay {*}$outside -max 3.0 $spine_inputs
set_input_delay {*}$outside -min 0.2 $spine_inputs
set_output_delay {*}$outside -max 3.0 $spine_outputs
set_output_delay {*}$outside -min 0.0 $spine_outputs

# Reset copy from the spine
set_input_delay {*}$outside -max 3.0 [get_ports rst_n]
set_input_delay {*}$outside -min 0.2 [get_ports rst_n]

# Scan ports
set test_inputs [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$outside -max [expr {0.25 * $period}] $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
set_output_delay {*}$outside -max [expr {0.25 * $period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
