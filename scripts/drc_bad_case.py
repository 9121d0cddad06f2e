"""Writes a small GDS for the upper-layer DRC run to fail on: two V4 cuts 24 nm apart on one M5 wire."""
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.00025
top = layout.create_cell("bad_case")
metal4 = layout.layer(40, 0)
via4 = layout.layer(45, 0)
metal5 = layout.layer(50, 0)


def box(layer, left, bottom, right, top_edge):
    top.shapes(layer).insert(db.DBox(left, bottom, right, top_edge))


box(metal5, 1.0, 0.5, 1.024, 2.0)
for bottom in (1.0, 1.048):
    box(metal4, 0.5, bottom, 1.5, bottom + 0.024)
    box(via4, 1.0, bottom, 1.024, bottom + 0.024)
layout.write(sys.argv[1])
