# ======================================================================
# bdu_slice.lef : outline of the slice for the floorplan check cases
# ======================================================================
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO bdu_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 1450.08 BY 1103.76 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 655.1 0 655.3 0.72 ;
    END
  END clk
END bdu_slice

END LIBRARY
