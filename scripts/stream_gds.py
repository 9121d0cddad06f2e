import argparse
import fnmatch
import os
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser(description="stream a routed DEF to GDS with the cells' own layouts")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cell LEFs")
    parser.add_argument("--gds", action="append", default=[], help="layouts of the cells and blocks")
    parser.add_argument("--allow-empty", action="append", default=[], help="cells that may stay without layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # LEF paths are given whole, since the technology file counts its own from the DEF's folder
    technology = kdb.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
    lefdef.read_lef_with_def = False
    lefdef.macro_resolution_mode = 2
    options.lefdef_config = lefdef

    layout = kdb.Layout()
    layout.read(args.def_file, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"expected one top cell in {args.def_file}, found {len(tops)}")
    top = tops[0]

    # cells of the libraries replace the DEF's empty ones of the same name
    for path in args.gds:
        layout.read(path)

    used = set()
    for index in top.each_child_cell():
        used.add(index)
    empty = []
    for index in used:
        cell = layout.cell(index)
        if cell.is_empty() and cell.child_cells() == 0:
            if not any(fnmatch.fnmatch(cell.name, pattern) for pattern in args.allow_empty):
                empty.append(cell.name)
    if empty:
        sys.exit(f"cells without layout: {', '.join(sorted(empty)[:20])} ({len(empty)} in all)")

    # vias are counted, because a lost LEF leaves them out with only a warning
    via_layers = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name.startswith("V") and info.datatype == 0:
            via_layers.append(info.name)
            if top.begin_shapes_rec(index).at_end():
                sys.exit(f"no shapes on {info.name}: the technology LEF was not read")
    if not via_layers:
        sys.exit("no via layers in the layout: the technology LEF was not read")

    for cell in layout.top_cells():
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)

    # no time stamps, so that the same DEF streams to the same bytes
    options = kdb.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.out, options)
    instances = top.child_instances()
    print(f"{args.out}: top cell {top.name}, {instances} instances, {len(used)} cell kinds, "
          f"vias on {' '.join(sorted(via_layers))}")


if __name__ == "__main__":
    main()
