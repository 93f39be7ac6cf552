# ======================================================================
# lef_moved_pin.sed : top LEF pin bf_valid moved 1000 um east
# ======================================================================
# file:   bdu/bdu.lef
# expect: MISS bdu.lef: LEF: bf_valid has
/^  PIN bf_valid$/,/^  END bf_valid$/ s/^\( *RECT  \)\([0-9]\)/\11\2/
