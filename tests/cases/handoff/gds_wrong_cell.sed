# ======================================================================
# gds_wrong_cell.sed : top GDS replaced by the slice's
# ======================================================================
# file:   bdu/bdu.gds
# link:   bdu_slice/bdu_slice.gds
# expect: MISS bdu.gds: top cells bdu_slice, not bdu alone
