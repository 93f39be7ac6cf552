# ======================================================================
# spares_line_lost.sed : top spare list without one slice spare
# ======================================================================
# file:   bdu/bdu_spares.txt
# expect: MISS bdu/bdu_spares.txt: not the spare list of the final DEF
/^u_slice2\/spare_c17_05\t/d
