# clutter_partition routing

source flow/clutter_partition/config.tcl
source flow/common/kit.tcl

read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_sdc flow/clutter_partition/clutter_partition.sdc
source flow/common/rc.tcl
set build $::env(BUILD_DIR)

# Global routing
source flow/clutter_partition/routing_layers.tcl
global_route -congestion_report_file $build/reports/4_route_congestion.rpt -verbose

# Setup repair only
# Hold on global routes reads worse than on the extracted wires. Repaired here,
# it took 280 buffers where the extracted layout showed 49 ends under 0.03 ns,
# so the ECO stage repairs hold after detailed routing.
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin 0.02
detailed_placement
global_route -start_incremental
global_route -end_incremental

# Detailed routing
detailed_route -output_drc $build/reports/4_route_drc.rpt -verbose 1
check_antennas -report_file $build/reports/4_route_antenna.rpt

write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
