VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN presence_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 2721600 ) ( 2370240 2721600 ) ( 2370240 1311660 ) ( 2471040 1311660 ) ( 2471040 892080 ) ( 5459040 892080 ) ( 5459040 0 ) ;
TRACKS X 480 DO 11372 STEP 480 LAYER Metal2 ;
TRACKS Y 420 DO 6479 STEP 420 LAYER Metal3 ;
TRACKS X 480 DO 11372 STEP 480 LAYER Metal4 ;
TRACKS Y 420 DO 6479 STEP 420 LAYER Metal5 ;
TRACKS X 1460 DO 2394 STEP 2280 LAYER TopMetal1 ;
GCELLGRID X 0 DO 758 STEP 7200 ;
GCELLGRID Y 0 DO 378 STEP 7200 ;
COMPONENTS 4 ;
    - u_partition_0 clutter_partition + FIXED ( 3132000 0 ) FN ;
    - u_partition_1 clutter_partition + FIXED ( 0 0 ) N ;
    - u_partition_2 clutter_partition + FIXED ( 0 937440 ) FS ;
    - u_partition_3 clutter_partition + FIXED ( 0 1829520 ) FS ;
END COMPONENTS
END DESIGN
