"""Join each signal pin of a block's abstract with the block's own metal on the pin's track.

The abstract draws a pin only as far as the block's pin shape reaches, and the block's wire that
continues it on the same track as an obstruction. The router's checker reads that obstruction as
another object beside the end of the top's wire that lands on the pin, and marks end-of-line
keep-outs there. Metal that overlaps or touches the pin on its own track is the pin's net, so here
it becomes part of the pin, and the obstruction rectangles that it replaces are dropped.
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--layer", action="append", required=True, help="pin layers to join")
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
    with open(args.output, "w") as file:
        file.write("\n".join(output))

    print(f"{len(pins)} signal pins on {' '.join(args.layer)}: {grown} grown along their track, "
          f"{len(dropped)} obstruction rectangles joined, {len(touching)} other obstructions touch a pin")
    for line in touching[:20]:
        print(f"touching: {line}")


if __name__ == "__main__":
    main()
