# clutter_partition fill, extraction and final timing

source flow/clutter_partition/config.tcl
source flow/common/kit.tcl

read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_sdc flow/clutter_partition/clutter_partition.sdc
source flow/common/rc.tcl
set build $::env(BUILD_DIR)

# Fill
filler_placement $fill_cells
global_connect
check_placement

# Final timing
# Timed before metal fill, as sign-off reads the layout. Sign-off's extraction
# of the filled partition came out 9% under the flow's own in wire
# capacitance, and 4.6% under the flow's of the same layout without fill, so
# timing after fill read the worst path 0.19 ns worse than sign-off.
source flow/common/extraction.tcl
read_extracted_wires $build/5_final.spef
report_checks -path_delay max -corner slow -group_path_count 10 -digits 3 > $build/reports/5_final_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 3 > $build/reports/5_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/5_final_limits.rpt
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_design_area

# Metal fill
# Routing alone leaves Metal2 to Metal5 at 15 to 19% and Metal1 at 30%, under
# the kit's 35% global density. Fill goes up to 5 um square, 0.42 um from
# wires and other fill, and stays clear of the nets with little setup slack.
# TopMetal1 meets its 25% with the straps alone, and TopMetal2 is the top's.
source flow/common/metal_fill.tcl

# Timing after fill
read_extracted_wires $build/5_final_filled.spef
report_checks -path_delay max -corner slow -group_path_count 10 -digits 3 > $build/reports/5_final_filled_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 3 > $build/reports/5_final_filled_hold.rpt

# Wiring check
source $::env(WIRING_CHECK)

write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
write_verilog $build/5_final.v
