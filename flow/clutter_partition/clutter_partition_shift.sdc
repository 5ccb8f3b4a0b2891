# clutter_partition, scan shift at 25 MHz

# Test clock on the core clock port
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Shift mode
# Holding scan_en opens every clock gate and selects the scan input of every
# flop, and test_mode passes the reset straight through.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# Drivers and loads
if {![info exists ::env(ABSTRACT_VIEW)]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.015 [all_outputs]

# Data slew
# The library allows 2.5 ns, the last point of its delay tables, where the
# step from 1.263 ns leaves delays coarsely interpolated. Edges stay within
# 1.26 ns. A tighter limit bought no timing and only buffers: at 0.75 ns repair
# added about 800 more for the same slack and a little more power.
set_max_transition -data_path 1.26 [get_clocks clk]

# Ports keep the functional budget's share, half of the shift period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set data_inputs [get_ports {rst_n link_valid link_first link_data[*] cfg_chirps[*] cfg_step[*] cfg_power_shift[*]}]
set data_outputs [get_ports {link_credit result_valid result_data[*]}]

# Scan chains
set_input_delay {*}$outside -max 20.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 20.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# Functional ports
set_input_delay {*}$outside -max 20.0 $data_inputs
set_input_delay {*}$outside -min 0.0 $data_inputs
set_output_delay {*}$outside -max 20.0 $data_outputs
set_output_delay {*}$outside -min 0.0 $data_outputs
