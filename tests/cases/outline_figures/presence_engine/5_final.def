VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN presence_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 2721600 ) ( 2370240 2721600 ) ( 2370240 1311660 ) ( 2471040 1311660 ) ( 2471040 892080 ) ( 5459040 892080 ) ( 5459040 0 ) ;
COMPONENTS 11 ;
    - \u_cube_input.valid_q$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 2400000 800000 ) N ;
    - _002_ sg13g2_buf_2 + PLACED ( 2420000 800000 ) N ;
    - u_partition_0 clutter_partition + FIXED ( 3132000 0 ) FN ;
    - u_partition_1 clutter_partition + FIXED ( 0 0 ) N ;
    - u_partition_2 clutter_partition + FIXED ( 0 937440 ) FS ;
    - u_partition_3 clutter_partition + FIXED ( 0 1829520 ) FS ;
    - u_zone_accumulator.u_zone_table.u_macro RM_IHPSG13_1P_256x16_c2_bm_bist + FIXED ( 2611440 165860 ) FS ;
    - u_presence_map_writer.u_presence_map.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 2337120 3780 ) FS ;
    - clkbuf_0_clk sg13g2_buf_8 + PLACED ( 2430000 800000 ) N ;
    - ANTENNA_1 sg13g2_antennanp + PLACED ( 2440000 800000 ) N ;
    - FILLER_0_1 sg13g2_fill_4 + SOURCE DIST + PLACED ( 2450000 800000 ) N ;
END COMPONENTS
NETS 2 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) ( ANTENNA_1 A ) + USE CLOCK ;
    - clknet_0_clk ( clkbuf_0_clk X ) ( \u_cube_input.valid_q$_DFF_P_ CLK ) ( u_partition_0 clk )
      ( u_partition_1 clk ) ( u_partition_2 clk ) ( u_partition_3 clk ) + USE CLOCK
      + ROUTED Metal2 ( 2430480 800000 ) ( * 810000 ) ;
END NETS
END DESIGN
