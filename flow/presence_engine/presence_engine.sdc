# Presence engine, functional mode

# Clocks
# clk is set half a picosecond under its 6.667 ns limit, so that exactly two
# periods fit one axi_clk period. With 6.667 the timer pairs a clk edge with
# an axi_clk edge 1 ps later and reports a false setup miss.
create_clock -name clk -period 6.6665 [get_ports clk]
create_clock -name axi_clk -period 13.333 [get_ports axi_clk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The two clocks share every axi_clk rising edge and are timed together.
# Paths from clk to axi_clk keep the default single clk period, half of what
# the crossing holds them for, so no multicycle is set.

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Test controls
# test_mode only switches the reset synchronizers to their bypass and is low
# in operation. scan_en stays free, so the flow times and hold-fixes the
# shift paths with this file.
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.015 [all_outputs]

source /opt/signoff/sdc.tcl

# Cube stream on clk
set outside [at_mean_arrival clk]
set cube_inputs [get_ports -filter "direction == input" cube_*]
set_input_delay {*}$outside -max 2.6 $cube_inputs
set_input_delay {*}$outside -min 0.0 $cube_inputs
set_output_delay {*}$outside -max 2.6 [get_ports cube_ready]
set_output_delay {*}$outside -min 0.0 [get_ports cube_ready]

# Zone stream and interrupt on clk
set zone_outputs [get_ports -filter "direction == output" zone_*]
set_input_delay {*}$outside -max 3.3 [get_ports zone_ready]
set_input_delay {*}$outside -min 0.0 [get_ports zone_ready]
set_output_delay {*}$outside -max 3.3 $zone_outputs
set_output_delay {*}$outside -min 0.0 $zone_outputs

# Scan ports on clk
# The partitions give their scan and test ports 3.3 ns outside, and the
# top's buffer tree to all four takes up to 0.7 ns of that. The top's own
# registers, which this file's delays count from, are clocked up to 0.4 ns
# after the partitions' at the slow corner (2.89 ns against about 2.5 ns
# once the partitions' views carry their full clock insertion), so the scan
# ports keep 2.2 ns.
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 2.2 $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max 2.2 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out[*]]

# AXI4-Lite on axi_clk
set outside [at_mean_arrival axi_clk]
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$outside -max 7.0 $axi_inputs
set_input_delay {*}$outside -min 0.0 $axi_inputs
set_output_delay {*}$outside -max 7.0 $axi_outputs
set_output_delay {*}$outside -min 0.0 $axi_outputs

# Resets
# Both resets are asserted asynchronously and released through a two-stage
# synchronizer in their own domain. They get a bound of one period of that
# domain instead of a budget, and no hold check.
set_max_delay 6.6665 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 13.333 -ignore_clock_latency -from [get_ports axi_rst_n]
set_false_path -hold -from [get_ports axi_rst_n]
