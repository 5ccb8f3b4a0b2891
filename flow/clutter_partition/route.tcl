# clutter_partition routing

source flow/clutter_partition/config.tcl
source flow/common/kit.tcl

read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_sdc flow/clutter_partition/clutter_partition.sdc
source flow/common/rc.tcl
set build $::env(BUILD_DIR)

# Global routing
# Metal1 carries only rails and cell pins. Lower capacity on Metal2 and
# Metal3 keeps the detailed router out of the crowded pin layers.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -congestion_report_file $build/reports/4_route_congestion.rpt -verbose

estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin 0.02
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -start_incremental
global_route -end_incremental

# Detailed routing
detailed_route -output_drc $build/reports/4_route_drc.rpt -verbose 1
check_antennas -report_file $build/reports/4_route_antenna.rpt

write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
