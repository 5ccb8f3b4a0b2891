VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clutter_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2327040 892080 ) ;
ROW ROW_0 CoreSite 4800 3780 N DO 4800 BY 1 STEP 480 0 ;
COMPONENTS 4 ;
    - u_basis_sram_0.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 0 773300 ) N ;
    - u_sequencer.state_q sg13g2_sdfrbpq_1 + PLACED ( 2000000 800000 ) N ;
    - spare_0_tielo_0 sg13g2_tielo + FIXED ( 2000000 700000 ) N ;
    - spare_0_nand2_1_0 sg13g2_nand2_1 + PLACED ( 100000 760000 ) N ;
END COMPONENTS
PINS 3 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -2000 0 ) ( 2000 892080 )
        + FIXED ( 19800 0 ) N
      + PORT
        + LAYER Metal5 ( -100 -1000 ) ( 100 1000 )
        + FIXED ( 100 109000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( -2000 0 ) ( 2000 892080 )
        + FIXED ( 9800 0 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal3 ( -100 -100 ) ( 100 100 )
      + PLACED ( 2326940 800000 ) N ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT + PARTIAL 50.000000 RECT ( 0 758180 ) ( 789280 773300 ) ;
END BLOCKAGES
NETS 3 ;
    - clk ( PIN clk ) ( u_sequencer.state_q CLK ) ;
    - spare_0_low_0 ( spare_0_tielo_0 L_LO ) ( spare_0_nand2_1_0 B ) ;
    - spare_0_patch ( spare_0_nand2_1_0 Y ) ( u_sequencer.state_q D ) ;
END NETS
END DESIGN
