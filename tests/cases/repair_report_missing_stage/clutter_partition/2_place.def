VERSION 5.8 ;
DESIGN clutter_partition ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 2 ;
    - hold1 sg13g2_dlygate4sd3_1 + PLACED ( 0 0 ) N ;
    - rebuffer2 sg13g2_buf_4 + PLACED ( 4800 0 ) N ;
END COMPONENTS
END DESIGN
