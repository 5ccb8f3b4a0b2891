# Cell choices for synthesis and layout

set tie_high_cell {sg13g2_tiehi L_HI}
set tie_low_cell {sg13g2_tielo L_LO}

# Not for logic: the hold cell, latches, tri-states and the gate without a
# test enable
set dont_use_cells {
  sg13g2_sighold
  sg13g2_lgcp_1
  sg13g2_sdfbbp_1
  sg13g2_dlhq_1
  sg13g2_dlhr_1
  sg13g2_dlhrq_1
  sg13g2_dllr_1
  sg13g2_dllrq_1
  sg13g2_ebufn_*
  sg13g2_einvn_*
}

# Synthesis maps to plain flops, and the floorplan swaps each for its scan twin.
# The pads stay barred should their library ever be read with the cells.
set synthesis_dont_use_cells [concat $dont_use_cells {sg13g2_sdfrbp_* sg13g2_sdfrbpq_* sg13g2_IOPad*}]

set scan_flop_map {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Spare cells
# One island's mix. A fix of a few dozen gates in one unit's control logic
# gates the D inputs of its registers, so ANDs come four to an island and the
# other kinds one or two. Inputs are tied low but for the flops' reset, which
# is tied high as on every flop, and a tie cell drives at most the library's
# fanout limit.
set spare_island_cells {
  sg13g2_nand2_1  2
  sg13g2_nor2_1   2
  sg13g2_and2_1   4
  sg13g2_or2_1    1
  sg13g2_and3_1   1
  sg13g2_a21oi_1  1
  sg13g2_o21ai_1  1
  sg13g2_xor2_1   1
  sg13g2_mux2_1   1
  sg13g2_mux4_1   1
  sg13g2_inv_1    1
  sg13g2_buf_2    1
  sg13g2_buf_8    1
  sg13g2_dfrbp_1  1
}
set spare_high_pins {RESET_B}
set spare_tie_fanout 8
set spare_sram_clearance 40.0
