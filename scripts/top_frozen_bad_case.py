#!/usr/bin/env python3
"""Bad inputs for the ECO top's frozen check: the same files with one change each.

--def: the DEF with the first placed component moved by one site (0.054 um).
--gds: the GDS with one shape of the top cell removed.
"""
import argparse
import re
import sys


def moved_component(source, target):
    done = False
    in_components = False
    with open(source) as read, open(target, "w") as write:
        for line in read:
            if line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            if in_components and not done:
                match = re.search(r"\+ PLACED \( (\d+) (\d+) \)", line)
                if match:
                    x = int(match.group(1)) + 54
                    line = line[:match.start()] + f"+ PLACED ( {x} {match.group(2)} )" + line[match.end():]
                    done = True
            write.write(line)
    if not done:
        sys.exit(f"no placed component in {source}")


def removed_shape(source, target, top):
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(source)
    cell = layout.cell(top)
    for layer in layout.layer_indexes():
        shapes = cell.shapes(layer)
        if shapes.size() > 0:
            shapes.erase(next(iter(shapes.each())))
            layout.write(target)
            return
    sys.exit(f"the cell {top} of {source} has no shape")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def-in")
    parser.add_argument("--def-out")
    parser.add_argument("--gds-in")
    parser.add_argument("--gds-out")
    parser.add_argument("--top", default="bwr_top")
    args = parser.parse_args()
    if args.def_in:
        moved_component(args.def_in, args.def_out)
    if args.gds_in:
        removed_shape(args.gds_in, args.gds_out, args.top)


if __name__ == "__main__":
    main()
