# ======================================================================
# lib_no_mark.sed : top fast view without its marks
# ======================================================================
# file:   bdu/bdu_fast.lib
# expect: MISS bdu_fast.lib: no mark 'rests on: abstract bdu_slice_fast
/^  \/\* rests on:/d
