VERSION 5.8 ;
DESIGN cedrela_corr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 4 ;
    - \u_antenna/held$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 1000 3780 ) N ;
    - tie_0 sg13g2_tiehi + PLACED ( 1000 7560 ) N ;
    - fanout7 sg13g2_buf_12 + PLACED ( 5000 7560 ) N ;
    - FILLER_0_0 sg13g2_fill_1 + PLACED ( 9000 7560 ) N ;
END COMPONENTS
END DESIGN
