# ======================================================================
# missing_pins.sed : formatter pin order left out
# ======================================================================
# file:   bdu/pins_formatter.csv
# expect: MISS bdu/pins_formatter.csv: missing
# remove
