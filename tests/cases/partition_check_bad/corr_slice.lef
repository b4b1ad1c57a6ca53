VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO corr_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN corr_slice 0 0 ;
  SIZE 100 BY 100 ;
  PIN clk_core
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER Metal2 ;
        RECT 49.9 0 50.1 0.5 ;
    END
  END clk_core
END corr_slice
END LIBRARY
