VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN case_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 4 ;
    - _1_ BUFx2_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - _2_ BUFx2_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 3240 1080 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 5400 1080 ) N ;
END COMPONENTS
NETS 4 ;
    - a ( PIN a ) ( _1_ A ) ;
    - n1 ( _1_ Y ) ( hold1 A ) ;
    - n2 ( hold1 Y ) ( _2_ A ) ;
    - y ( _2_ Y ) ( PIN y ) ;
END NETS
END DESIGN
