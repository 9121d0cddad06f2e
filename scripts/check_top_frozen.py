#!/usr/bin/env python3
"""The ECO top against the base top: nothing of the top's own may change.

The sign-off command's [frozen] check refuses a start that equals the final layout, and the ECO top's
database is the base top's, so this check stands in for it. It compares
  - the two DEFs, section by section (die area, rows, tracks, components, pins, special nets, nets),
  - the two merged GDS files, cell by cell, for every cell outside the partition's own hierarchy:
    the same shapes on the same layers and the same placements of the same subcells.
A missing file, an unread GDS or any difference fails; the partition's cells are the only ones left out.
"""
import argparse
import hashlib
import sys


def def_sections(path):
    """Hash of each DEF section, keyed by its name, and of the lines outside sections."""
    sections = {}
    name = "HEADER"
    digest = hashlib.sha256()
    counts = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if name == "HEADER" and words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS",
                                                   "BLOCKAGES", "REGIONS", "GROUPS", "FILLS",
                                                   "NONDEFAULTRULES", "PROPERTYDEFINITIONS"):
                sections.setdefault(name, hashlib.sha256()).update(digest.digest())
                name = words[0]
                digest = hashlib.sha256()
                counts[name] = 0
            digest.update(line.encode())
            if name != "HEADER":
                counts[name] += 1
            if name != "HEADER" and words[0] == "END" and len(words) > 1 and words[1] == name:
                sections[name] = digest
                name = "HEADER"
                digest = hashlib.sha256()
    sections.setdefault("HEADER", hashlib.sha256()).update(digest.digest())
    return {key: value.hexdigest() for key, value in sections.items()}, counts


def gds_cells(path, block):
    """Every cell outside the block's own hierarchy, as a sorted description of its shapes and instances."""
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(path)
    block_cell = layout.cell(block)
    if block_cell is None:
        raise SystemExit(f"FAIL: {path} has no cell {block}")
    inside = set(block_cell.called_cells()) | {block_cell.cell_index()}
    outside = set()
    for top in layout.top_cells():
        if top.cell_index() in inside:
            continue
        outside.add(top.cell_index())
        outside |= set(top.called_cells())
    # cells that the top and the partition share (standard cells) are compared too
    described = {}
    for index in outside:
        if index == block_cell.cell_index():
            continue
        cell = layout.cell(index)
        items = []
        for layer in layout.layer_indexes():
            info = layout.get_info(layer)
            for shape in cell.shapes(layer).each():
                items.append(f"{info.layer}/{info.datatype} {shape}")
        for instance in cell.each_inst():
            items.append(f"inst {layout.cell(instance.cell_index).name} {instance.cplx_trans} "
                         f"{instance.na} {instance.nb} {instance.a} {instance.b}")
        items.sort()
        described[cell.name] = hashlib.sha256("\n".join(items).encode()).hexdigest(), len(items)
    return described


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--eco-def", required=True)
    parser.add_argument("--base-gds", required=True)
    parser.add_argument("--eco-gds", required=True)
    parser.add_argument("--block", default="bwr_port", help="the partition's cell, left out of the GDS comparison")
    args = parser.parse_args()

    failures = []
    base_sections, base_counts = def_sections(args.base_def)
    eco_sections, eco_counts = def_sections(args.eco_def)
    for name in sorted(set(base_sections) | set(eco_sections)):
        if base_sections.get(name) != eco_sections.get(name):
            failures.append(f"DEF section {name} differs ({base_counts.get(name, 0)} lines in the base, "
                            f"{eco_counts.get(name, 0)} in the ECO)")
        else:
            print(f"same  DEF {name} ({base_counts.get(name, 0)} lines)")

    base_cells = gds_cells(args.base_gds, args.block)
    eco_cells = gds_cells(args.eco_gds, args.block)
    for name in sorted(set(base_cells) | set(eco_cells)):
        if name not in eco_cells:
            failures.append(f"GDS cell {name} is missing from the ECO top")
        elif name not in base_cells:
            failures.append(f"GDS cell {name} is new in the ECO top")
        elif base_cells[name] != eco_cells[name]:
            failures.append(f"GDS cell {name} differs ({base_cells[name][1]} items in the base, "
                            f"{eco_cells[name][1]} in the ECO)")
    print(f"compared {len(base_cells)} GDS cells outside {args.block}")

    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        return 1
    print("PASS: the ECO top's database and its GDS outside the partition equal the base top's")
    return 0


if __name__ == "__main__":
    sys.exit(main())
