VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO clutter_partition
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 2327.04 BY 892.08 ;
  SYMMETRY X Y ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 2326.54 880.00 2327.04 880.20 ;
    END
  END clk
END clutter_partition

END LIBRARY
