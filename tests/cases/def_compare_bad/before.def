VERSION 5.8 ;
DESIGN bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
ROW ROW_0 CoreSite 0 0 N DO 10 BY 1 STEP 480 0 ;
TRACKS X 240 DO 40 STEP 480 LAYER Metal2 ;
VIAS 0 ;
END VIAS
COMPONENTS 3 ;
    - a sg13g2_inv_1 + PLACED ( 0 0 ) N ;
    - b sg13g2_inv_1 + PLACED ( 960 0 ) N ;
    - c sg13g2_inv_1 + PLACED ( 1920 0 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
BLOCKAGES 0 ;
END BLOCKAGES
SPECIALNETS 0 ;
END SPECIALNETS
NETS 2 ;
    - n1 ( a Y ) ( b A ) + USE SIGNAL
      + ROUTED Metal2 ( 240 1000 ) ( 1200 * ) ;
    - n2 ( b Y ) ( c A ) + USE SIGNAL
      + ROUTED Metal2 ( 1200 1500 ) ( 2160 * ) ;
END NETS
END DESIGN
