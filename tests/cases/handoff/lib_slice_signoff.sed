# ======================================================================
# lib_slice_signoff.sed : slice slow view whose minimum period misses sign-off
# ======================================================================
# file:   bdu_slice/bdu_slice_slow.lib
# expect: MISS bdu_slice_slow.lib: minimum period leaves
/timing_type : minimum_period;/,/values/ s/values("\([0-9]\)/values("1\1/
