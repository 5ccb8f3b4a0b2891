# clutter_partition clock tree and timing repair

source flow/clutter_partition/config.tcl
source flow/common/kit.tcl

read_db $::env(STAGE_IN)
read_sdc flow/clutter_partition/clutter_partition.sdc
source flow/common/rc.tcl
set build $::env(BUILD_DIR)

# Clock tree
# Leaves take at most eight sinks, the fanout limit of the library.
# The SRAMs are clocked 0.45 ns ahead of the registers at the slow corner.
# Their read data then has 0.45 ns more to reach its registers, which the
# write side can give. At the fast corner the advance is 0.2 to 0.3 ns, and the
# data and mask inputs need that much less hold delay.
estimate_parasitics -placement
set_clock_latency -0.45 [get_pins -hierarchical */A_CLK]
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.15 -latency_as_skew
repair_clock_nets
source flow/common/scan_order.tcl
detailed_placement

# Port delays follow the tree once it stands.
set ::clock_tree_built 1
read_sdc flow/clutter_partition/clutter_partition.sdc

# Timing repair
# The tree moves clock gates, so their enable nets are repaired for slew
# again. Hold gets a small margin here, and the ECO stage repairs what the
# extracted wires still show.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.03 -hold_missed_only
detailed_placement
check_placement

estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 10 -digits 3 > $build/reports/3_cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 3 > $build/reports/3_cts_hold.rpt
report_clock_skew > $build/reports/3_cts_skew.rpt
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_design_area

write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
