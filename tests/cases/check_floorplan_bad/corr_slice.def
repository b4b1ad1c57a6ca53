VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN corr_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 929760 858060 ) ;
ROW ROW_0 CoreSite 4800 7560 N DO 1917 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4800 846720 FS DO 1917 BY 1 STEP 480 0 ;
COMPONENTS 4 ;
    - u_code_ram0/u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 4800 7560 ) N ;
    - u_acc_ram/u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 122400 630730 ) N ;
    - first_flop sg13g2_sdfrbpq_1 + PLACED ( 400000 620000 ) N ;
    - u_sync/meta sg13g2_sdfrbpq_1 + PLACED ( 400000 400000 ) N ;
END COMPONENTS
PINS 6 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 800 )
        + PLACED ( 464880 857260 ) N ;
    - cfg_valid + NET cfg_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 800 )
        + PLACED ( 50400 857260 ) N ;
    - status_epoch_done + NET status_epoch_done + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( 0 -100 ) ( 800 100 )
        + PLACED ( 0 400000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 800 )
        + PLACED ( 460080 800 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal1 ( -100 0 ) ( 100 800 )
        + PLACED ( 461040 800 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 800 )
        + PLACED ( 462000 800 ) N ;
END PINS
NETS 6 ;
    - clk_core ( PIN clk_core ) ( first_flop CLK ) ( u_sync/meta CLK ) ( u_code_ram0/u_macro A_CLK ) ( u_acc_ram/u_macro A_CLK ) ;
    - cfg_valid ( PIN cfg_valid ) ( first_flop D ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( first_flop SCD ) ;
    - chain_0_1 ( first_flop Q ) ( u_sync/meta SCD ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_sync/meta Q ) ;
    - scan_en ( PIN scan_en ) ( first_flop SCE ) ( u_sync/meta SCE ) ;
END NETS
END DESIGN
