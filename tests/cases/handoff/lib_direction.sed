# ======================================================================
# lib_direction.sed : det_ready an output in the fast view
# ======================================================================
# file:   bdu/bdu_fast.lib
# expect: MISS bdu_fast.lib: no input pin det_ready
/pin("det_ready")/,/direction/ s/direction : input;/direction : output;/
