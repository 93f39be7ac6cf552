# ======================================================================
# lef_renamed_pin.sed : top LEF pin bf_data[3] renamed
# ======================================================================
# file:   bdu/bdu.lef
# expect: MISS bdu.lef: no input pin bf_data[3]
s/^\( *\)PIN bf_data\[3\]$/\1PIN bf_dat[3]/
s/^\( *\)END bf_data\[3\]$/\1END bf_dat[3]/
