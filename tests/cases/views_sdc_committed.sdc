# Views case, functional mode

# Clock
create_clock -name clk -period 10.0 [get_ports clk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# test_mode is low in operation.
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# Data on clk
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 2.6 [get_ports data_in]
set_input_delay {*}$outside -min 0.0 [get_ports data_in]
set_output_delay {*}$outside -max 2.6 [get_ports data_out]
set_output_delay {*}$outside -min 0.0 [get_ports data_out]

# Reset
# Released through a synchronizer, so it gets one period and no hold check.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
