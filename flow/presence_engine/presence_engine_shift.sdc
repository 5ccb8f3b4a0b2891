# Presence engine, scan shift mode

# Clocks
# The tester runs both clocks at 25 MHz from one edge.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name axi_clk -period 40.0 [get_ports axi_clk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Test controls
# Both are held high through the whole of shift: every flip-flop takes its
# scan input, every clock gate is open and the resets bypass their
# synchronizers.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.015 [all_outputs]

source /opt/signoff/sdc.tcl

# Scan chains on clk, half a period from the tester
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 20.0 [get_ports scan_in[*]]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in[*]]
set_output_delay {*}$outside -max 20.0 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out[*]]

# Cube stream, zone stream and interrupt on clk
set clk_inputs [get_ports -filter "direction == input" {cube_* zone_*}]
set clk_outputs [get_ports -filter "direction == output" {cube_* zone_*}]
set_input_delay {*}$outside -max 3.3 $clk_inputs
set_input_delay {*}$outside -min 0.0 $clk_inputs
set_output_delay {*}$outside -max 3.3 $clk_outputs
set_output_delay {*}$outside -min 0.0 $clk_outputs

# AXI4-Lite on axi_clk
set outside [at_mean_arrival axi_clk]
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$outside -max 7.0 $axi_inputs
set_input_delay {*}$outside -min 0.0 $axi_inputs
set_output_delay {*}$outside -max 7.0 $axi_outputs
set_output_delay {*}$outside -min 0.0 $axi_outputs

# Resets
# With test_mode high each reset port reaches its flip-flops directly. The
# tester changes it only between patterns, so it gets a bound of one shift
# period and no hold check.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
