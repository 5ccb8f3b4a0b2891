# presence_engine routing

source flow/presence_engine/config.tcl
source flow/common/kit.tcl

read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_sdc flow/presence_engine/presence_engine.sdc
source flow/common/rc.tcl
set build $::env(BUILD_DIR)

# Layers
source flow/presence_engine/routing_layers.tcl

# Global routing
# The router writes its congestion report only when it has markers, so a
# report left from an earlier run would stand for this one.
file delete -force $build/reports/4_route_congestion.rpt
# The last tracks of overflow sit where the west bus turns south past P1's
# pins, and the router's early end gives up on them, so it gets a fixed
# number of rounds.
global_route -congestion_iterations 100 -congestion_report_file $build/reports/4_route_congestion.rpt -verbose

# The nets between T and the port strip run the length of Ch, where no
# repeater can stand, and their drivers are sized on the global routes.
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin 0.02
repair_timing -hold -hold_margin 0.1
detailed_placement

# Routed again in full, because an incremental pass after the repair leaves
# a track or two of overflow at the same corner.
global_route -congestion_iterations 100 -congestion_report_file $build/reports/4_route_congestion.rpt -verbose

# Antennas
# The flow's own check passed two Metal3 nets into P0's link pins at ratios
# of 217 and 221 that sign-off fails against 200, so the repair keeps a
# margin.
repair_antennas -ratio_margin 20
check_placement

# Detailed routing
detailed_route -output_drc $build/reports/4_route_drc.rpt -verbose 1
check_antennas -report_file $build/reports/4_route_antenna.rpt

write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
