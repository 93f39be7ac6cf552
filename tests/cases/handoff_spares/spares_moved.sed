# ======================================================================
# spares_moved.sed : slice spare list with one cell at another place
# ======================================================================
# file:   bdu_slice/bdu_slice_spares.txt
# expect: MISS bdu_slice/bdu_slice_spares.txt: not the spare list of the final DEF
/^spare_c00_00\t/s/\t[0-9.]*\t\([0-9.]*\)\t\([A-Z]*\)$/\t1.92\t\1\t\2/
