#!/usr/bin/env python3
"""Hold the top's unwired port nets to abutment: each joins one top pin to one partition pin that it overlaps."""

import argparse
import json
import re
import sys

from check_floorplan import section
from check_targets import Unmeasured, oriented, read_abstract

PARTITION = "bwr_port"


def read_top(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unmeasured("cannot read %s (%s)" % (path, error.strerror))
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not match:
        raise Unmeasured("%s has no UNITS line" % path)
    dbu = float(match.group(1))

    placements = {}
    for words in section(text, "COMPONENTS"):
        if words[1] != PARTITION:
            continue
        for i, word in enumerate(words):
            if word in ("PLACED", "FIXED"):
                placements[words[0]] = (int(words[i + 2]) / dbu, int(words[i + 3]) / dbu, words[i + 5])
    if not placements:
        raise Unmeasured("%s places no %s" % (path, PARTITION))

    # top pins: one rectangle on one layer, at a fixed location
    pins = {}
    for words in section(text, "PINS"):
        try:
            layer = words[words.index("LAYER") + 1]
            at = words.index("LAYER") + 2
            x1, y1, x2, y2 = (int(words[at + k]) / dbu for k in (1, 2, 5, 6))
            place = words.index("FIXED") if "FIXED" in words else words.index("PLACED")
            x, y = int(words[place + 2]) / dbu, int(words[place + 3]) / dbu
        except (ValueError, IndexError):
            raise Unmeasured("unparsed pin in %s: %s" % (path, " ".join(words[:12])))
        if words[place + 5] != "N":
            raise Unmeasured("pin %s is not upright" % words[0])
        pins[words[0]] = (layer, (x + x1, y + y1, x + x2, y + y2))

    nets = []
    for words in section(text, "NETS"):
        wired = any(word in ("ROUTED", "FIXED", "COVER") for word in words)
        terminals = re.findall(r"\( (\S+) (\S+) \)", " ".join(words))
        nets.append((words[0], wired, terminals))
    return placements, pins, nets


def overlap(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def partition_buffers_passed(path):
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        raise Unmeasured("cannot read %s (%s)" % (path, error))
    electrical = report.get("checks", {}).get("electrical", {})
    for item in electrical.get("items", []):
        if item.get("name") == "port_buffers":
            return item.get("status") == "pass"
    raise Unmeasured("%s has no electrical:port_buffers item" % path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--port-lef", required=True)
    parser.add_argument("--port-report", required=True, help="the partition's sign-off report")
    arguments = parser.parse_args()

    try:
        (width, height), port_pins = read_abstract(arguments.port_lef, PARTITION)
        placements, top_pins, nets = read_top(arguments.top_def)
        buffered = partition_buffers_passed(arguments.port_report)
    except Unmeasured as error:
        print("abutment FAIL %s" % error)
        return 1

    faults = []
    abutted = 0
    for name, wired, terminals in nets:
        if wired:
            continue
        top = [pin for instance, pin in terminals if instance == "PIN"]
        inner = [(instance, pin) for instance, pin in terminals if instance in placements]
        if len(terminals) < 2:
            continue
        if len(top) != 1 or len(inner) != 1 or len(terminals) != 2:
            faults.append("%s has no wire and is not one top pin on one partition pin" % name)
            continue
        layer, box = top_pins[top[0]]
        instance, pin = inner[0]
        x0, y0, orientation = placements[instance]
        touching = False
        for rectangle in port_pins.get(pin, []):
            corners = [oriented(rectangle[i], rectangle[j], width, height, orientation)[:2]
                       for i, j in ((0, 1), (2, 3))]
            xs = sorted(x0 + corner[0] for corner in corners)
            ys = sorted(y0 + corner[1] for corner in corners)
            if overlap(box, (xs[0], ys[0], xs[1], ys[1])):
                touching = True
        if not touching:
            faults.append("%s: top pin %s at (%.3f, %.3f) does not meet %s/%s" % (
                name, top[0], box[0], box[1], instance, pin))
            continue
        abutted += 1

    for fault in faults[:10]:
        print(fault)
    print("abutted port nets: %d, faults: %d, partition port buffers %s" % (
        abutted, len(faults), "passed" if buffered else "failed"))
    if faults or not buffered or abutted == 0:
        print("abutment FAIL")
        return 1
    print("abutment PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
