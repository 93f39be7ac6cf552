# ======================================================================
# lib_extra_pin.sed : slice slow view with a pin the RTL lacks
# ======================================================================
# file:   bdu_slice/bdu_slice_slow.lib
# expect: MISS bdu_slice_slow.lib: input pin res_in_knd is not in the RTL
s/pin("res_in_kind")/pin("res_in_knd")/
