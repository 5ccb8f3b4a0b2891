# The partition's functional constraints with 0.3 ns more clock uncertainty each way, which the filled timing test must fail

source flow/clutter_partition/clutter_partition.sdc
set_clock_uncertainty -setup 0.5 [get_clocks clk]
set_clock_uncertainty -hold 0.35 [get_clocks clk]
