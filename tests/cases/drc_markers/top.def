VERSION 5.8 ;
DESIGN bdu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3000000 1200000 ) ;
COMPONENTS 1 ;
    - u_slice0 bdu_slice + FIXED ( 634080 22680 ) N ;
END COMPONENTS
END DESIGN
