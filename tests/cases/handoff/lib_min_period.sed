# ======================================================================
# lib_min_period.sed : top slow view with its first minimum period 10 ns longer
# ======================================================================
# file:   bdu/bdu_slow.lib
# expect: MISS bdu_slow.lib: min_period
/timing_type : minimum_period;/,/values/ s/values("\([0-9]\)/values("1\1/
