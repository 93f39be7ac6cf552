# ======================================================================
# tile.def : block of the spare list case, two clusters
# ======================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 37800 ) ;
COMPONENTS 6 ;
    - spare_c00_tie0 sg13g2_tielo + PLACED ( 10080 7560 ) FS ;
    - spare_c00_00 sg13g2_inv_1 + PLACED ( 12000 7560 ) FS ;
    - spare_c00_01 sg13g2_sdfrbpq_1 + PLACED ( 20160 11340 ) N ;
    - u_logic.gate sg13g2_nand2_1 + PLACED ( 40320 3780 ) N ;
    - spare_c01_tie0 sg13g2_tielo + PLACED ( 48480 30240 ) N ;
    - spare_c01_00 sg13g2_inv_1 + PLACED ( 50400 30240 ) FN ;
END COMPONENTS
NETS 0 ;
END NETS
END DESIGN
