VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN presence_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3365280 0 ) ( 3365280 1099980 ) ( 1429920 1099980 ) ( 1429920 1542240 ) ( 1323360 1542240 ) ( 1323360 3345300 ) ( 0 3345300 ) ;
ROW ROW_0 CoreSite 1290240 132300 N DO 1640 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 480 1103760 N DO 2900 BY 1 STEP 480 0 ;
REGIONS 1 ;
    - port_strip ( 0 1099980 ) ( 199680 1145340 ) + TYPE FENCE ;
END REGIONS
COMPONENTS 13 ;
    - u_partition_0 clutter_partition + FIXED ( 2085120 0 ) FN ;
    - u_partition_1 clutter_partition + FIXED ( 0 0 ) W ;
    - u_partition_2 clutter_partition + FIXED ( 0 1145340 ) FS ;
    - u_partition_3 clutter_partition + FIXED ( 0 2245320 ) FS ;
    - u_presence_map.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 1290720 3780 ) FS ;
    - u_zone_table.u_macro RM_IHPSG13_1P_256x16_c2_bm_bist + FIXED ( 1564320 166320 ) FS ;
    - u_cube_input.valid_q sg13g2_sdfrbpq_1 + PLACED ( 1700160 900900 ) N ;
    - u_zone_stream.valid_q sg13g2_sdfrbpq_1 + PLACED ( 600000 1103760 ) N ;
    - input1 sg13g2_buf_1 + PLACED ( 20160 1107540 ) N + REGION port_strip ;
    - input2 sg13g2_buf_1 + PLACED ( 1500000 600000 ) N + REGION port_strip ;
    - _00001_ sg13g2_nand2_1 + PLACED ( 60000 1115100 ) N ;
    - spare_8_tielo_0 sg13g2_tielo + FIXED ( 100800 1107540 ) N + REGION port_strip ;
    - spare_8_nand2_1_0 sg13g2_nand2_1 + FIXED ( 102720 1107540 ) N + REGION port_strip ;
END COMPONENTS
PINS 5 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -5000 -5000 ) ( 5000 5000 )
        + FIXED ( 5000 25000 ) N
      + PORT
        + LAYER TopMetal2 ( -5000 -5000 ) ( 5000 5000 )
        + FIXED ( 3360280 25000 ) N
      + PORT
        + LAYER TopMetal2 ( 0 -5000 ) ( 2000 5000 )
        + FIXED ( 0 25000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal2 ( 0 -5000 ) ( 1280160 5000 )
        + FIXED ( 0 38000 ) N
      + PORT
        + LAYER TopMetal1 ( -1000 0 ) ( 1000 2000 )
        + FIXED ( 1500000 0 ) N ;
    - cube_valid + NET cube_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1120000 ) N ;
    - zone_valid + NET zone_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1120420 ) N ;
    - s_axi_awvalid + NET s_axi_awvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1700160 1099620 ) N ;
END PINS
NETS 3 ;
    - cube_valid ( PIN cube_valid ) ( u_cube_input.valid_q D ) + USE SIGNAL ;
    - zone_valid ( PIN zone_valid ) ( u_zone_stream.valid_q Q ) + USE SIGNAL ;
    - s_axi_awvalid ( PIN s_axi_awvalid ) + USE SIGNAL ;
END NETS
SPECIALNETS 2 ;
    - VDD + USE POWER
      + ROUTED TopMetal2 10000 + SHAPE STRIPE ( 0 25000 ) ( 3365280 25000 ) ;
    - VSS + USE GROUND
      + ROUTED TopMetal2 10000 + SHAPE STRIPE ( 0 38000 ) ( 1280160 38000 ) ;
END SPECIALNETS
END DESIGN
