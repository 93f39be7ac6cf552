# ======================================================================
# lib_corner.sed : slice fast view at the slow voltage
# ======================================================================
# file:   bdu_slice/bdu_slice_fast.lib
# expect: MISS bdu_slice_fast.lib: nom_voltage 1.08, the corner has 1.32
s/nom_voltage : 1.32;/nom_voltage : 1.08;/
