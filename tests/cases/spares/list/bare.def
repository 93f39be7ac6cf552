# ======================================================================
# bare.def : the spare list case's block without its spares
# ======================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 37800 ) ;
COMPONENTS 1 ;
    - u_logic.gate sg13g2_nand2_1 + PLACED ( 40320 3780 ) N ;
END COMPONENTS
NETS 0 ;
END NETS
END DESIGN
