# ======================================================================
# lef_top_metal2.sed : top supply pins moved to TopMetal2
# ======================================================================
# file:   bdu/bdu.lef
# expect: MISS bdu.lef: shapes on TopMetal2
/^  PIN VDD$/,/^  END VDD$/ s/LAYER TopMetal1 ;/LAYER TopMetal2 ;/
