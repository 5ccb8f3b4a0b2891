# presence_engine settings

set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}
set blocks {clutter_partition}

# Floorplan
# The outline is worked out in floorplan.tcl from the partition's LEF, the
# SRAMs and the synthesized cell area. Sizes snap to 0.48 um sites in x and
# 3.78 um rows in y.
set target_utilization 0.62
set presence_map_master RM_IHPSG13_1P_256x64_c2_bm_bist
set zone_table_master RM_IHPSG13_1P_256x16_c2_bm_bist
set sram_halo 10.08
# T is the presence map and a gap on each side. The gap carries no pins,
# since the presence map's pins are all on its north edge, and no straps,
# since the TopMetal1 strap next to P1 and the SRAM grid's Metal5 straps lie
# over the SRAM.
set presence_map_gap 3.04
set sram_pin_channel 41.58

# Channel widths come from the signals each one carries, at no more than 70%
# of the tracks on its two layers. The counts are the netlist's: the west-edge
# pins, one partition's signal pins less clk, and P2's and P3's together,
# which share 20 nets.
set channel_fill 0.70
set west_bus_signals 149
set partition_bus_signals 126
set vertical_arm_signals 233

# The west pins lie a partition's width of Ch away from T, farther than the
# SoC's driver or one of our outputs can drive. A strip of rows at the mouth
# of Ch holds a buffer for each of them, 149 cells of about 4 um in the six
# rows that the halo leaves, at about half density.
set port_strip_length 199.68

# Tf holds the P2 and P3 stations in a strip of rows beside the buses going
# north, and reaches above P2's pins by the same margin.
set station_strip 63.84
set station_margin 60.48

# Pins
set north_pin_pitch 1.92
set west_pin_layers {Metal3 Metal5}
set north_pin_layers {Metal2 Metal4}

# Power grid
set top_strap_width 10.0
set top_strap_pitch 40.0
set row_strap_width 6.0
set row_strap_pitch 40.0

# Placement
set place_density 0.70

# Spare cells
# Islands on a grid over T and Tf's station strip, and one of repeaters and
# inverters in the port strip
set spare_islands 8
set spare_fence port_strip
set spare_fence_cells {sg13g2_buf_2 2 sg13g2_buf_8 1 sg13g2_inv_1 2}
