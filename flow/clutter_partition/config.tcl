# clutter_partition settings

set macros {RM_IHPSG13_1P_256x64_c2_bm_bist}
set blocks {}

# Floorplan
# Rows are 3.78 um and sites 0.48 um, so the outline and the SRAM places are
# whole rows and sites.
set die_area {0 0 2287.20 892.08}
set core_area {4.80 3.78 2282.40 888.30}

# SRAM strips against the west edge, from the north: two side by side along
# the north edge with their pins to the south, one alone in the middle with its
# pins to the north, and two along the south edge with their pins to the north.
# The instances are taken in name order, which puts the basis SRAMs north and
# the power SRAMs south. The SRAMs touch the die edges, so no narrow gap beside
# them draws wires that can't route there. The two of a pair stand 5.12 um
# apart, because the SRAM's well and Metal1 reach its edge, and abutted they
# break the kit's NW.b1 and M1.b rules.
set sram_places {
  {0.00 773.30 R0}
  {789.60 773.30 R0}
  {0.00 385.56 MX}
  {0.00 0.00 MX}
  {789.60 0.00 MX}
}
set sram_halo {4.80 7.56}
set sram_pin_band 15.12

# Pins at the north end of the east edge
set pin_edge_span {580.0 880.0}

# Placement
# Cells and SRAMs over the core at global placement
set target_utilization 0.62
set place_density 0.70

# Spare cells
# Islands on a grid over the logic rows, which comes to a pitch of about
# 124 um
set spare_islands 80
set spare_fence {}
set spare_fence_cells {}
