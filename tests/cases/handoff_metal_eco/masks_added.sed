# ======================================================================
# masks_added.sed : mask list with Metal4 added
# ======================================================================
# file:   bdu/bdu_masks.txt
# expect: MISS bdu/bdu_masks.txt: not the mask list of the hand-off's GDS
$a\
Metal4
