VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cedrela_corr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 60000 ) ;
COMPONENTS 3 ;
    - u_fab_test_mux\/u_cell sg13g2_mux2_2 + PLACED ( 100320 7560 ) N ;
    - u_smp_test_mux\/u_cell sg13g2_mux2_2 + PLACED ( 105600 7560 ) N ;
    - slice_clock_root sg13g2_buf_16 + UNPLACED ;
END COMPONENTS
END DESIGN
