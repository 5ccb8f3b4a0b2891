VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN views_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 60000 ) ( 40000 60000 ) ( 40000 30000 ) ( 100000 30000 ) ( 100000 0 ) ;
PINS 16 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -1000 -5000 ) ( 1000 5000 )
        + FIXED ( 1000 15000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal2 ( -1000 -5000 ) ( 1000 5000 )
        + FIXED ( 1000 45000 ) N ;
    - axi_clk + NET axi_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 35000 ) N ;
    - axi_rst_n + NET axi_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 35000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 60000 29400 ) N ;
    - cube_ready + NET cube_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 65760 29400 ) N ;
    - cube_valid + NET cube_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 63840 29400 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 61920 29400 ) N ;
    - s_axi_awvalid + NET s_axi_awvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 35420 ) N ;
    - s_axi_bvalid + NET s_axi_bvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 35420 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 67680 29400 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 69600 29400 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 71520 29400 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 58080 29400 ) N ;
    - zone_irq + NET zone_irq + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 35840 ) N ;
    - zone_ready + NET zone_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 35840 ) N ;
END PINS
END DESIGN
