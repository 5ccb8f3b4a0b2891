# Stand-in constraints with a clock far too fast, which the flat timing test must fail

create_clock -name clk -period 0.3 [get_ports clk]
create_clock -name axi_clk -period 13.333 [get_ports axi_clk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

set_input_delay -clock clk -max 2.6 [get_ports cube_valid]
set_input_delay -clock clk -min 0.5 [get_ports cube_valid]
set_output_delay -clock clk -max 3.3 [get_ports zone_valid]
set_output_delay -clock clk -min 0.0 [get_ports zone_valid]
set_input_delay -clock axi_clk -max 7.0 [get_ports s_axi_wvalid]
set_input_delay -clock axi_clk -min 0.5 [get_ports s_axi_wvalid]
set_output_delay -clock axi_clk -max 7.0 [get_ports s_axi_wready]
set_output_delay -clock axi_clk -min 0.0 [get_ports s_axi_wready]
