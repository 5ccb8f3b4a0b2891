VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO clutter_partition
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 1280.16 BY 1099.98 ;
  SYMMETRY X Y ;
  PIN link_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1279.66 1089.69 1280.16 1089.89 ;
    END
  END link_valid
  PIN result_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT 1279.66 1080.03 1280.16 1080.23 ;
    END
  END result_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT 12.00 0.00 16.00 1099.98 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
      RECT 0 0 1279.16 1099.98 ;
  END
END clutter_partition

END LIBRARY
