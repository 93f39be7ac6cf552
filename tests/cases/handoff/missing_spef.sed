# ======================================================================
# missing_spef.sed : slice SPEF left out
# ======================================================================
# file:   bdu_slice/bdu_slice.spef
# expect: MISS bdu_slice/bdu_slice.spef: missing
# remove
