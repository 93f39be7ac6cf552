# ======================================================================
# tile.lef : abstract of the spare list case's block
# ======================================================================
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO tile
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN tile 0 0 ;
  SIZE 60 BY 37.8 ;
  SYMMETRY X Y ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0 9.35 0.72 9.55 ;
    END
  END clk
END tile

END LIBRARY
