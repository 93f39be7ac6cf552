# ======================================================================
# lef_no_supply_pin.sed : top LEF with no VDD shapes
# ======================================================================
# file:   bdu/bdu.lef
# expect: MISS bdu.lef: LEF: supply VDD lacks TopMetal1
/^  PIN VDD$/,/^  END VDD$/ { /RECT/d; }
