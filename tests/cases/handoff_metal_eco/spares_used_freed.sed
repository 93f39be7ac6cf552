# ======================================================================
# spares_used_freed.sed : top spare list with a used spare marked free
# ======================================================================
# file:   bdu/bdu_spares.txt
# expect: MISS bdu/bdu_spares.txt: not the spare list of the final DEF
/^spare_c05_08\t/s/\tused$/\tfree/
