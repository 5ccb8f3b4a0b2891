VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clutter_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2327040 892080 ) ;
ROW ROW_0 CoreSite 1579200 3780 N DO 1548 BY 1 STEP 480 0 ;
COMPONENTS 10 ;
    - \link_valid_q$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 1600320 3780 ) N ;
    - _003_ sg13g2_nand2_1 + PLACED ( 1620000 3780 ) N ;
    - _004_ sg13g2_inv_1 + PLACED ( 1622400 3780 ) N ;
    - u_basis_sram_0.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 0 773300 ) N ;
    - clkbuf_0_clk sg13g2_buf_8 + PLACED ( 1590720 3780 ) N ;
    - rebuffer1 sg13g2_buf_2 + PLACED ( 1625280 3780 ) N ;
    - u_basis_sram_0.u_macro_7 sg13g2_tielo + PLACED ( 1628160 3780 ) N ;
    - spare_0_buf_2_0 sg13g2_buf_2 + FIXED ( 1630080 3780 ) N ;
    - spare_0_tielo_0 sg13g2_tielo + FIXED ( 1632480 3780 ) N ;
    - FILLER_0_1 sg13g2_fill_8 + SOURCE DIST + PLACED ( 1579200 3780 ) N ;
END COMPONENTS
NETS 4 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK
      + ROUTED Metal2 ( 1591200 3780 ) ( * 9000 ) ;
    - clknet_0_clk ( clkbuf_0_clk X ) ( \link_valid_q$_DFF_P_ CLK )
      ( u_basis_sram_0.u_macro A_CLK ) + USE CLOCK ;
    - _002_ ( _003_ Y ) ( rebuffer1 A ) ;
    - spare_0_low_0 ( spare_0_tielo_0 L_LO ) ( spare_0_buf_2_0 A ) ;
END NETS
END DESIGN
