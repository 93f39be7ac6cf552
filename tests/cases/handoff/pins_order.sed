# ======================================================================
# pins_order.sed : beamformer pin file with its first two rows swapped
# ======================================================================
# file:   bdu/pins_beamformer.csv
# expect: MISS pins_beamformer.csv: order is not 1 to
2{h;d}
3{G}
