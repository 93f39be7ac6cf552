# ======================================================================
# top.def : level of the spare list case, two tiles in N and FS
# ======================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
COMPONENTS 5 ;
    - u_tile0 tile + FIXED ( 20160 3780 ) N ;
    - u_tile1 tile + FIXED ( 100320 41580 ) FS ;
    - u_hub.reg sg13g2_sdfrbpq_1 + PLACED ( 5760 3780 ) N ;
    - spare_c00_tie0 sg13g2_tielo + PLACED ( 5760 45360 ) N ;
    - spare_c00_00 sg13g2_buf_1 + PLACED ( 7680 45360 ) N ;
END COMPONENTS
NETS 0 ;
END NETS
END DESIGN
