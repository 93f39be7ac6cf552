#!/usr/bin/env python3
# ======================================================================
# move_shape.py : GDS copy with one drawn wire moved
# ======================================================================
# Bad case of the layer comparison: one Metal2 drawing shape (10/0) of
# the top cell is moved by 0.1 um, and the fill is left as it was.
import sys

import klayout.db as kdb

source, target = sys.argv[1:3]
layout = kdb.Layout()
layout.read(source)
top = layout.top_cell()
index = layout.find_layer(10, 0)
shape = next(iter(top.shapes(index).each()))
shape.transform(kdb.Trans(kdb.Vector(round(0.1 / layout.dbu), 0)))
options = kdb.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(target, options)
