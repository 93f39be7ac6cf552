# ======================================================================
# sdc_design.sed : shift SDC of another design
# ======================================================================
# file:   bdu/bdu_shift.sdc
# expect: MISS bdu_shift.sdc: not of design bdu
s/^current_design bdu$/current_design bdu_slice/
