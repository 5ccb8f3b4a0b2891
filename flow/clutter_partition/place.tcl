# clutter_partition placement

source flow/clutter_partition/config.tcl
source flow/common/kit.tcl

read_db $::env(STAGE_IN)
read_sdc flow/clutter_partition/clutter_partition.sdc
source flow/common/rc.tcl
set build $::env(BUILD_DIR)

# Every port that switches keeps a buffer of its own, which repairs may
# resize but not remove.
set_opt_config -keep_port_buffers 1

# Spare cells
# Their grid needs no placed logic, so the islands go in first, fixed, and
# global placement spreads the logic around them.
source flow/common/utilization.tcl
set utilization [report_utilization]
source flow/common/spare_cells.tcl

# Global placement
# Timing-driven placement buffers and sizes on the way. Kept, its repairs
# left 5,700 buffers after placement, and the later repairs rebuilt most of
# them, so here they only weight the nets. Design-rule repair below then adds
# about 3,200.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density
report_utilization

# Scan chains by location
source flow/common/scan_stitch.tcl

# Port buffers, the scan outputs' included
buffer_ports

# Repair and legalization
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement

# Placed timing
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} -digits 3 > $build/reports/2_place_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 3 > $build/reports/2_place_hold.rpt
report_failing_paths -format tsv -file $build/reports/2_place_failing.tsv
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/2_place_limits.rpt
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_design_area

write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
