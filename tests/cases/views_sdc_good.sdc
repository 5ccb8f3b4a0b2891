# Views case, functional mode, with every value a number
current_design views_sdc_case
create_clock -name clk -period 10.000000 [get_ports {clk}]
set_clock_uncertainty -setup 0.200000 clk
set_clock_uncertainty -hold 0.050000 clk
set_propagated_clock [get_clocks {clk}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_first/CLK}] [get_ports {data_in}]
set_input_delay 2.600000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_first/CLK}] [get_ports {data_in}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_first/CLK}] [get_ports {data_out}]
set_output_delay 2.600000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_first/CLK}] [get_ports {data_out}]
set_max_delay -ignore_clock_latency\
    -from [get_ports {rst_n}] 10.000000
set_false_path -hold\
    -from [get_ports {rst_n}]
set_load -pin_load 0.015000 [get_ports {data_out}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} [get_ports {clk}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} [get_ports {rst_n}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} [get_ports {test_mode}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} [get_ports {data_in}]
set_case_analysis 0 [get_ports {test_mode}]
set_timing_derate -early 0.950000
set_timing_derate -late 1.050000
