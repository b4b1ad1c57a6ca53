VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN corr_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 929760 1750140 ) ;
COMPONENTS 5 ;
    - u_reset_sync\/meta$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 419520 502740 ) S ;
    - _08263_ sg13g2_and2_1 + PLACED ( 420480 502740 ) S ;
    - u_reset_sync\/meta$_DFF_PN0__17 sg13g2_tiehi + PLACED ( 421440 502740 ) S ;
    - fanout9690 sg13g2_buf_2 + PLACED ( 422400 502740 ) S ;
    - FILLER_0_0 sg13g2_fill_1 + PLACED ( 423360 502740 ) S ;
END COMPONENTS
END DESIGN
