"""Join each signal pin of a block's abstract with the block's own metal on the pin's track.

The abstract draws a pin only as far as the block's pin shape reaches, and the block's wire that
continues it on the same track as an obstruction. The router's checker reads that obstruction as
another object beside the end of the top's wire that lands on the pin, and marks end-of-line
keep-outs there. Metal that overlaps or touches the pin on its own track is the pin's net, so here
it becomes part of the pin, and the obstruction rectangles that it replaces are dropped.

The abstract has no cut layers either. Where the block drops a via onto a pin close to its edge, a
top via on the same pin can land within the cut spacing of it, so the block's cuts on the given cut
layers that lie near a pin are added to the obstructions, read from the block's routed DEF.
"""
import argparse
import re
import sys

RECT = re.compile(r"^(\s*)RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;\s*$")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;\s*$")


def parse_rect(line):
    match = RECT.match(line)
    if not match:
        return None
    return tuple(float(value) for value in match.groups()[1:])


def on_track(pin, other):
    """other lies on pin's track and overlaps or touches it along the track"""
    if pin[0] == other[0] and pin[2] == other[2]:
        return other[1] <= pin[3] and other[3] >= pin[1]
    if pin[1] == other[1] and pin[3] == other[3]:
        return other[0] <= pin[2] and other[2] >= pin[0]
    return False


def lef_vias(path):
    """cut rectangles of each fixed via of a LEF, by via name"""
    vias = {}
    name = layer = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "VIA" and len(words) >= 2:
            name, layer = words[1], None
            vias[name] = []
        elif words[0] == "END" and name and len(words) > 1 and words[1] == name:
            name = None
        elif name and words[0] == "LAYER":
            layer = words[1].rstrip(";")
        elif name and words[0] == "RECT":
            vias[name].append((layer, tuple(float(value) for value in words[1:5])))
    return vias


def def_cuts(path, vias, cut_layers):
    """cut rectangles of the routed nets of a DEF, in microns"""
    text = open(path).read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))

    # vias of the DEF itself, drawn as rectangles or generated from a rule
    section = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", text, re.S | re.M)
    if section:
        for entry in section.group(1).split(";"):
            words = entry.split()
            if len(words) < 2 or words[0] != "-":
                continue
            name = words[1]
            rects = []
            if "VIARULE" in words:
                if "CUTSIZE" not in words or "ROWCOL" not in words:
                    sys.exit(f"via {name} of {path}: unparsed rule via")
                values = lambda key, count: [float(v) for v in words[words.index(key) + 1:words.index(key) + 1 + count]]
                layers = words[words.index("LAYERS") + 1:words.index("LAYERS") + 4]
                width, height = values("CUTSIZE", 2)
                space_x, space_y = values("CUTSPACING", 2)
                rows, columns = (int(v) for v in values("ROWCOL", 2))
                origin = values("ORIGIN", 2) if "ORIGIN" in words else [0.0, 0.0]
                span_x = columns * width + (columns - 1) * space_x
                span_y = rows * height + (rows - 1) * space_y
                left = origin[0] - span_x / 2
                bottom = origin[1] - span_y / 2
                for row in range(rows):
                    for column in range(columns):
                        x = left + column * (width + space_x)
                        y = bottom + row * (height + space_y)
                        rects.append((layers[1], tuple(v / units for v in (x, y, x + width, y + height))))
            else:
                for match in re.finditer(r"\+\s*RECT\s+(\S+)\s*\(\s*([-\d]+)\s+([-\d]+)\s*\)\s*\(\s*([-\d]+)\s+([-\d]+)\s*\)", entry):
                    rects.append((match.group(1), tuple(float(match.group(i)) / units for i in range(2, 6))))
            vias[name] = rects

    # each via of a routed path stands at the point before it
    nets = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M).group(1)
    cuts = []
    token = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)|(\S+)")
    for statement in nets.split(";"):
        x = y = None
        for match in token.finditer(statement):
            if match.group(1) is not None:
                x = x if match.group(1) == "*" else float(match.group(1)) / units
                y = y if match.group(2) == "*" else float(match.group(2)) / units
                continue
            word = match.group(3)
            if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                x = y = None
            elif word in vias and x is not None:
                for layer, rect in vias[word]:
                    if layer in cut_layers:
                        cuts.append((layer, (x + rect[0], y + rect[1], x + rect[2], y + rect[3])))
    return cuts


def near(rect, other, margin):
    return (other[0] <= rect[2] + margin and other[2] >= rect[0] - margin
            and other[1] <= rect[3] + margin and other[3] >= rect[1] - margin)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--layer", action="append", required=True, help="pin layers to join")
    parser.add_argument("--def", dest="def_file", help="the block's routed DEF, for its cuts near pins")
    parser.add_argument("--tech-lef", help="the LEF with the fixed vias that the DEF names")
    parser.add_argument("--cut-layer", action="append", default=[], help="cut layers to draw near pins")
    parser.add_argument("--margin", type=float, default=0.1, help="reach of a cut from a pin, in microns")
    args = parser.parse_args()

    lines = open(args.input).read().split("\n")

    # pin rectangles of signal pins, and obstruction rectangles, by line number
    pins = []
    obstructions = {}
    pin = None
    use = None
    layer = None
    in_obs = False
    for number, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN" and not in_obs:
            pin, use, layer = words[1], "SIGNAL", None
        elif words[0] == "USE" and pin:
            use = words[1]
        elif words[0] == "OBS":
            in_obs, layer = True, None
        elif words[0] == "END" and in_obs and len(words) == 1:
            in_obs = False
        elif words[0] == "END" and pin and len(words) > 1 and words[1] == pin:
            pin = None
        match = LAYER.match(line)
        if match:
            layer = match.group(1)
            continue
        rect = parse_rect(line)
        if rect is None or layer not in args.layer:
            continue
        if in_obs:
            obstructions.setdefault(layer, {})[number] = rect
        elif pin and use == "SIGNAL":
            pins.append((number, pin, layer, rect))

    if not pins:
        sys.exit(f"no signal pins on {' '.join(args.layer)} in {args.input}")
    if not obstructions:
        sys.exit(f"no obstructions on {' '.join(args.layer)} in {args.input}")

    # grow each pin along its track over the metal that continues it
    dropped = set()
    grown = 0
    for number, name, layer, rect in pins:
        joined = rect
        changed = True
        while changed:
            changed = False
            for other_number, other in obstructions.get(layer, {}).items():
                if other_number in dropped or not on_track(joined, other):
                    continue
                dropped.add(other_number)
                union = (min(joined[0], other[0]), min(joined[1], other[1]),
                         max(joined[2], other[2]), max(joined[3], other[3]))
                if union != joined:
                    joined = union
                    changed = True
        if joined != rect:
            grown += 1
            indent = RECT.match(lines[number]).group(1)
            lines[number] = f"{indent}RECT  {joined[0]:g} {joined[1]:g} {joined[2]:g} {joined[3]:g} ;"

    # any other obstruction that still touches a pin would join two nets
    pin_rects = {}
    for number, name, layer, rect in pins:
        pin_rects.setdefault(layer, []).append((name, parse_rect(lines[number])))
    touching = []
    for layer, rects in obstructions.items():
        for number, other in rects.items():
            if number in dropped:
                continue
            for name, rect in pin_rects.get(layer, []):
                if other[0] <= rect[2] and other[2] >= rect[0] and other[1] <= rect[3] and other[3] >= rect[1]:
                    touching.append(f"{name} {layer} {other}")

    output = [line for number, line in enumerate(lines) if number not in dropped]

    # the block's cuts beside its pins, as obstructions
    cut_count = 0
    if args.cut_layer:
        if not args.def_file or not args.tech_lef:
            sys.exit("--cut-layer needs --def and --tech-lef")
        cuts = def_cuts(args.def_file, lef_vias(args.tech_lef), set(args.cut_layer))
        if not cuts:
            sys.exit(f"no cuts on {' '.join(args.cut_layer)} in {args.def_file}")
        all_pins = [rect for rects in pin_rects.values() for name, rect in rects]
        kept = sorted({(layer, rect) for layer, rect in cuts
                       if any(near(pin, rect, args.margin) for pin in all_pins)})
        end = max(number for number, line in enumerate(output) if line.split()[:1] == ["OBS"])
        added = []
        for layer in sorted({layer for layer, rect in kept}):
            added.append(f"    LAYER {layer} ;")
            added += [f"      RECT  {r[0]:g} {r[1]:g} {r[2]:g} {r[3]:g} ;" for l, r in kept if l == layer]
        output[end + 1:end + 1] = added
        cut_count = len(kept)
    with open(args.output, "w") as file:
        file.write("\n".join(output))

    print(f"{len(pins)} signal pins on {' '.join(args.layer)}: {grown} grown along their track, "
          f"{len(dropped)} obstruction rectangles joined, {len(touching)} other obstructions touch a pin, "
          f"{cut_count} cuts near pins drawn")
    for line in touching[:20]:
        print(f"touching: {line}")


if __name__ == "__main__":
    main()
