VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO views_case
  FOREIGN views_case 0 0 ;
  CLASS BLOCK ;
  SIZE 100 BY 60 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT  0 10 2 20 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal2 ;
        RECT  0 40 2 50 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  0 0 100 10 ;
    END
  END VSS
  PIN axi_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER Metal3 ;
        RECT  0 34.9 0.72 35.1 ;
    END
  END axi_clk
  PIN axi_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  0 34.9 0.72 35.1 ;
    END
  END axi_rst_n
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER Metal4 ;
        RECT  59.9 29.04 60.1 29.76 ;
    END
  END clk
  PIN cube_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  65.66 29.04 65.86 29.76 ;
    END
  END cube_ready
  PIN cube_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  63.74 29.04 63.94 29.76 ;
    END
  END cube_valid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  61.82 29.04 62.02 29.76 ;
    END
  END rst_n
  PIN s_axi_awvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 35.32 0.72 35.52 ;
    END
  END s_axi_awvalid
  PIN s_axi_bvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  0 35.32 0.72 35.52 ;
    END
  END s_axi_bvalid
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  67.58 29.04 67.78 29.76 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  69.5 29.04 69.7 29.76 ;
    END
  END scan_in[1]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  71.42 29.04 71.62 29.76 ;
    END
  END scan_out[0]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  57.98 29.04 58.18 29.76 ;
    END
  END test_mode
  PIN zone_irq
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 35.74 0.72 35.94 ;
    END
  END zone_irq
  PIN zone_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  0 35.74 0.72 35.94 ;
    END
  END zone_ready
  OBS
    LAYER OVERLAP ;
      POLYGON 0 0 0 60 40 60 40 30 100 30 100 0 ;
    LAYER Metal1 ;
      RECT 0 0 100 30 ;
      RECT 0 30 40 60 ;
    LAYER Metal2 ;
      RECT 0 0 100 29.04 ;
      RECT 0 29.04 57.77 30 ;
      RECT 58.39 29.04 61.61 30 ;
      RECT 62.23 29.04 65.45 30 ;
      RECT 66.07 29.04 69.29 30 ;
      RECT 69.91 29.04 100 30 ;
      RECT 0 30 40 60 ;
    LAYER Metal3 ;
      RECT 0 0 100 30 ;
      RECT 0 30 40 34.69 ;
      RECT 0.72 34.69 40 36.15 ;
      RECT 0 36.15 40 60 ;
    LAYER Metal4 ;
      RECT 0 0 100 29.04 ;
      RECT 0 29.04 59.69 30 ;
      RECT 60.31 29.04 63.53 30 ;
      RECT 64.15 29.04 67.37 30 ;
      RECT 67.99 29.04 71.21 30 ;
      RECT 71.83 29.04 100 30 ;
      RECT 0 30 40 60 ;
    LAYER Metal5 ;
      RECT 0 0 100 30 ;
      RECT 0 30 40 34.69 ;
      RECT 0.72 34.69 40 36.15 ;
      RECT 0 36.15 40 60 ;
    LAYER TopMetal1 ;
      RECT 0 0 100 30 ;
      RECT 0 30 40 60 ;
    LAYER TopMetal2 ;
      RECT 0 0 100 8 ;
      RECT 2 8 100 22 ;
      RECT 0 22 100 30 ;
      RECT 0 30 40 38 ;
      RECT 2 38 40 52 ;
      RECT 0 52 40 60 ;
  END
END views_case
END LIBRARY
