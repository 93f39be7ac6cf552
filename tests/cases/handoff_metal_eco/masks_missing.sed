# ======================================================================
# masks_missing.sed : mask list left out
# ======================================================================
# file:   bdu/bdu_masks.txt
# expect: MISS bdu/bdu_masks.txt: missing
# remove
