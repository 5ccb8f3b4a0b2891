# clutter_partition, functional mode

# Core clock
create_clock -name clk -period 6.667 [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# Drivers and loads
# The abstract is written without port drivers, because the timing model
# would add the driver's delay to every arc.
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

# Every port meets a register in the top's link station one cycle away, and
# the outside gets 3.3 ns of the 6.667 ns period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set link_inputs [get_ports {link_valid link_first link_data[*]}]
set frame_settings [get_ports {cfg_chirps[*] cfg_step[*] cfg_power_shift[*]}]
set test_inputs [get_ports {test_mode scan_en scan_in[*]}]
set result_outputs [get_ports {link_credit result_valid result_data[*]}]

# Link and reset from the top
set_input_delay {*}$outside -max 3.3 [concat $link_inputs [get_ports rst_n]]
set_input_delay {*}$outside -min 0.0 [concat $link_inputs [get_ports rst_n]]

# Frame settings
set_input_delay {*}$outside -max 3.3 $frame_settings
set_input_delay {*}$outside -min 0.0 $frame_settings

# Results and credit to the top
set_output_delay {*}$outside -max 3.3 $result_outputs
set_output_delay {*}$outside -min 0.0 $result_outputs

# Test ports
# scan_en and test_mode stay free here, so the flow also repairs the
# shift paths for hold.
set_input_delay {*}$outside -max 3.3 $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
set_output_delay {*}$outside -max 3.3 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
