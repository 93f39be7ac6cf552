VERSION 5.8 ;
DESIGN bdu_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1450080 1103760 ) ;
COMPONENTS 1 ;
    - u_window.u_bank0.g_512x64.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 663360 3780 ) FS ;
END COMPONENTS
END DESIGN
