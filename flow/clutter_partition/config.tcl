# clutter_partition settings

set macros {RM_IHPSG13_1P_256x64_c2_bm_bist}
set blocks {}

# Floorplan
# Rows are 3.78 um and sites 0.48 um, so the outline and the SRAM places are
# whole rows and sites.
set die_area {0 0 1280.16 1099.98}
set core_area {4.80 3.78 1275.36 1096.20}

# SRAM strips against the west edge, from the north. The instances are taken
# in name order, and MX turns the pin edge to the north. The SRAMs touch the
# die edge, so no narrow gap beside them draws wires that can't route there.
set sram_places {
  {0.00 814.30 MX}
  {0.00 695.52 R0}
  {0.00 409.84 MX}
  {0.00 291.06 R0}
  {0.00 0.00 MX}
}
set sram_halo {4.80 7.56}
set sram_pin_band 15.12

# Pins at the north end of the east edge
set pin_edge_span {780.0 1090.0}

# Placement
set place_density 0.70
