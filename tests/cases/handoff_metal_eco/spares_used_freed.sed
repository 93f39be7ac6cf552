# ======================================================================
# spares_used_freed.sed : top spare list with a used spare marked free
# ======================================================================
# file:   bdu/bdu_spares.txt
# expect: MISS bdu/bdu_spares.txt: not the spare list of the final DEF
# The first spare marked used, whichever the fix's plan bound, is marked
# free; a list with no used spare is left as it is and the case fails.
0,/\tused$/s/\tused$/\tfree/
