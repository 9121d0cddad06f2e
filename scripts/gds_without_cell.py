"""Writes a copy of a GDS without the instances of one cell in its top cell, and without that cell.

The top's own cells and wires are then checked on every window by the DRC deck, while each partition
is checked in its own GDS. The run fails when the top cell has no instance of the cell.
"""
import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--gds", required=True)
parser.add_argument("--cell", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()
removed = None
count = 0
for instance in list(top.each_inst()):
    if layout.cell(instance.cell_index).name == args.cell:
        removed = instance.cell_index
        instance.delete()
        count += 1
if not count:
    sys.exit(f"{args.gds}: {top.name} has no instance of {args.cell}")
layout.cell(removed).prune_cell()
layout.write(args.out)
print(f"{top.name}: {count} instances of {args.cell} removed")
