VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cedrela_corr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 500000 150000 ) ;
COMPONENTS 7 ;
    - u_slice0 corr_slice + FIXED ( 10080 20160 ) N ;
    - u_slice1 corr_slice + FIXED ( 130080 20160 ) N ;
    - u_slice2 corr_slice + FIXED ( 250080 20160 ) N ;
    - u_slice3 corr_slice + FIXED ( 380160 20160 ) N ;
    - channel_fill sg13g2_fill_2 + PLACED ( 115200 60480 ) N ;
    - channel_buffer sg13g2_buf_1 + PLACED ( 235200 60480 ) N ;
    - strip_buffer sg13g2_buf_1 + PLACED ( 235200 3780 ) N ;
END COMPONENTS
END DESIGN
