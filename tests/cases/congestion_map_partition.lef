VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO clutter_partition
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 2327.04 BY 892.08 ;
END clutter_partition

END LIBRARY
