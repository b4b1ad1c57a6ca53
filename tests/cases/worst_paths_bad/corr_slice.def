VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN corr_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 929760 1750140 ) ;
COMPONENTS 3 ;
    - u_nco_update\/add_carrier_phase\[0\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 325440 926100 ) S ;
    - u_nco_update\/step_carrier_phase\[31\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 233760 684180 ) FS ;
    - u_reset_sync\/meta$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 419520 502740 ) S ;
END COMPONENTS
PINS 1 ;
    - rst_core_n + NET rst_core_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 451680 360 ) N ;
END PINS
END DESIGN
