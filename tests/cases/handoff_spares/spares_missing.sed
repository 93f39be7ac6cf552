# ======================================================================
# spares_missing.sed : slice spare list left out
# ======================================================================
# file:   bdu_slice/bdu_slice_spares.txt
# expect: MISS bdu_slice/bdu_slice_spares.txt: missing
# remove
