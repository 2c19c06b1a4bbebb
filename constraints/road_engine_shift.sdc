# road_engine, scan shift
source /opt/signoff/sdc.tcl

# Tester clock
set period 40.0
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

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
# Timing views of the hardened engine are written with sdc_drivers set to 0, because the
# clock port's driver would otherwise be counted into every arc of the view.
if {![info exists ::sdc_drivers] || $::sdc_drivers} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# Every port against the tester clock
set outside [at_mean_arrival clk]
set budget [expr {0.25 * $period}]
set_input_delay {*}$outside -max $budget [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0.0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
