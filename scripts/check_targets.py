#!/usr/bin/env python3
"""Hold the finished layout of both levels to the specification's targets that sign-off does not measure."""

import argparse
import hashlib
import json
import os
import re
import sys

from check_floorplan import read_lef_cells, section

TARGETS = ("outline", "utilization", "channels", "band_edges", "power_layers", "slvt", "ir", "macros", "cells")

# partition outline
ASPECT = 1.6
ASPECT_TOLERANCE = 0.02
UTILIZATION = 52.0
UTILIZATION_TOLERANCE = 3.0

# top floorplan
CHANNEL = 12.0
PORT_MASTER = "bwr_port"
PORT_COUNT = 4
BAND_PINS = ("grant_", "status_", "ring_in", "ring_out")
POWER_LAYERS = ("M8", "M9")
SUPPLY_USES = ("POWER", "GROUND")

# cells and macros
SLVT_SHARE = 28.0
SLVT_SUFFIX = "_ASAP7_75t_SL"
CELL_PATTERN = re.compile(r"_ASAP7_75t_[A-Z]+$")
EXCLUDED = ("FILLER", "DECAP", "TAPCELL")
PORT_MACROS = ("fakeregfile_64x64", 14)
TOP_MACROS = ("fakeregfile_128x64", 2)
BLOCK_MACROS = 58
BLOCK_CELLS = 110000

# static drop, as a share of the supply
IR_SUM = 3.0
IR_SHARES = {"port": 1.0, "top": 2.0}
OWN_IR_RAILS = ("VDD", "VSS")

KIT_LEFS = ("asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
            "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_64x64.lef", "fakeregfile_128x64.lef")


class Unmeasured(Exception):
    pass


class Design:
    """Die, rows, components and special wiring of a DEF; the nets are not read."""

    def __init__(self, path):
        try:
            text = open(path).read()
        except OSError as error:
            raise Unmeasured("cannot read %s (%s)" % (path, error.strerror))
        self.path = path

        match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        if not match:
            raise Unmeasured("%s has no UNITS line" % path)
        self.dbu = float(match.group(1))
        match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
        if not match:
            raise Unmeasured("%s has no rectangular DIEAREA" % path)
        self.die = [int(v) / self.dbu for v in match.groups()]

        self.rows = []
        for line in re.findall(r"^ROW .*$", text, re.M):
            words = line.split()
            try:
                x, y = int(words[3]) / self.dbu, int(words[4]) / self.dbu
                columns, lines = int(words[7]), int(words[9])
                step_x, step_y = int(words[11]) / self.dbu, int(words[12]) / self.dbu
            except (IndexError, ValueError):
                raise Unmeasured("unparsed row in %s: %s" % (path, line))
            self.rows.append((words[2], x, y, columns, lines, step_x, step_y))

        self.components = {}
        declared = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
        if not declared:
            raise Unmeasured("%s has no COMPONENTS section" % path)
        for words in section(text, "COMPONENTS"):
            if len(words) < 2 or words[1] in ("+", ";"):
                raise Unmeasured("unparsed component in %s: %s" % (path, " ".join(words)))
            place = None
            for i, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    try:
                        place = (int(words[i + 2]) / self.dbu, int(words[i + 3]) / self.dbu, words[i + 5])
                    except (IndexError, ValueError):
                        raise Unmeasured("unparsed placement in %s: %s" % (path, " ".join(words)))
            self.components[words[0]] = (words[1], place)
        if len(self.components) != int(declared.group(1)):
            raise Unmeasured("%s declares %s components and %d were read" % (
                path, declared.group(1), len(self.components)))

        self.special = {}
        declared = re.search(r"^SPECIALNETS (\d+) ;", text, re.M)
        if declared:
            for words in section(text, "SPECIALNETS"):
                self.special[words[0]] = special_wiring(words, self.dbu)
            if len(self.special) != int(declared.group(1)):
                raise Unmeasured("%s declares %s special nets and %d were read" % (
                    path, declared.group(1), len(self.special)))

    def masters(self, pattern):
        return sorted(name for name, (master, place) in self.components.items() if master == pattern)


def special_wiring(words, dbu):
    """Use of a special net and the length of its wires on each layer, vias left out."""
    use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
    lengths = {}
    i = 0
    while i < len(words):
        word = words[i]
        if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD", "RECT", "POLYGON") and i + 1 < len(words):
            layer = words[i + 2] if word == "SHIELD" else words[i + 1]
            lengths.setdefault(layer, 0.0)
            points = []
            j = i + 2
            while j < len(words) and words[j] not in ("NEW", ";") and not (words[j] == "+" and points):
                if words[j] == "(":
                    close = words.index(")", j)
                    points.append(words[j + 1:close])
                    j = close + 1
                elif words[j] == "MASK" or (words[j] == "+" and not points):
                    j += 2
                elif points:
                    break
                else:
                    j += 1
            x, y = None, None
            for point in points:
                if len(point) < 2:
                    raise Unmeasured("unparsed point of special net %s" % words[0])
                next_x = x if point[0] == "*" else int(point[0]) / dbu
                next_y = y if point[1] == "*" else int(point[1]) / dbu
                if x is not None and word != "POLYGON":
                    lengths[layer] += abs(next_x - x) + abs(next_y - y)
                x, y = next_x, next_y
            i = j
        else:
            i += 1
    return use, lengths


def read_abstract(path, name):
    """Size and pin rectangles of one macro in a LEF."""
    size = None
    pins = {}
    inside = False
    pin = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unmeasured("cannot read %s (%s)" % (path, error.strerror))
    for line in lines:
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == name
        elif not inside:
            continue
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
        elif words[0] == "RECT" and pin:
            values = [float(v) for v in words[1:] if v != "MASK"][-4:]
            pins.setdefault(pin, []).append(values)
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "END" and len(words) > 1 and words[1] == name:
            break
    if size is None:
        raise Unmeasured("%s has no macro %s with a size" % (path, name))
    return size, pins


def oriented(x, y, width, height, orientation):
    """A point of a macro after its DEF orientation, and the placed size."""
    table = {
        "N": (x, y, width, height), "S": (width - x, height - y, width, height),
        "FN": (width - x, y, width, height), "FS": (x, height - y, width, height),
        "W": (height - y, x, height, width), "E": (y, width - x, height, width),
        "FW": (y, x, height, width), "FE": (height - y, width - x, height, width),
    }
    if orientation not in table:
        raise Unmeasured("unknown orientation %s" % orientation)
    return table[orientation]


def side(x, y, width, height):
    distances = {"west": x, "east": width - x, "south": y, "north": height - y}
    return min(distances, key=distances.get)


def pin_sides(pins, prefixes, size, orientation):
    sides = set()
    for name, rects in pins.items():
        if not name.startswith(prefixes):
            continue
        for x0, y0, x1, y1 in rects:
            x, y, width, height = oriented((x0 + x1) / 2, (y0 + y1) / 2, size[0], size[1], orientation)
            sides.add(side(x, y, width, height))
    return sides


class Inputs:
    """Reads each input once, on first use, and keeps what went wrong."""

    def __init__(self, arguments):
        self.arguments = arguments
        self.cache = {}

    def get(self, key, reader):
        if key not in self.cache:
            try:
                self.cache[key] = (reader(), None)
            except Unmeasured as fault:
                self.cache[key] = (None, str(fault))
        value, fault = self.cache[key]
        if fault:
            raise Unmeasured(fault)
        return value

    def design(self, option):
        path = getattr(self.arguments, option)
        if not path:
            raise Unmeasured("no DEF given (--%s)" % option.replace("_", "-"))
        return self.get(option, lambda: Design(path))

    def cells(self):
        def reader():
            lef_dir = self.arguments.lef_dir
            if not lef_dir:
                raise Unmeasured("no cell LEF folder (set FLOW_HOME or give --lef-dir)")
            paths = [os.path.join(lef_dir, name) for name in KIT_LEFS]
            missing = [path for path in paths if not os.path.exists(path)]
            if missing:
                raise Unmeasured("missing cell LEF %s" % missing[0])
            return read_lef_cells(paths), read_sites(paths)
        return self.get("cells", reader)

    def abstract(self):
        return self.get("abstract", lambda: read_abstract(self.arguments.port_lef, PORT_MASTER))

    def report(self, option):
        return self.get(option, lambda: read_report(getattr(self.arguments, option)))


class Results:
    def __init__(self):
        self.lines = []
        self.failed = 0

    def add(self, name, limit, measured, verdict):
        if verdict == "FAIL":
            self.failed += 1
        self.lines.append((name, limit, measured, verdict))
        print("%-18s %-24s %-58s %s" % (name, limit, measured, verdict), flush=True)

    def judge(self, name, limit, measure):
        try:
            measured, passed = measure()
        except Unmeasured as fault:
            self.add(name, limit, "not measured: %s" % fault, "FAIL")
            return
        self.add(name, limit, measured, "PASS" if passed else "FAIL")

    def inform(self, name, limit, measure):
        try:
            measured = measure()
        except Unmeasured as fault:
            self.add(name, limit, "not measured: %s" % fault, "FAIL")
            return
        self.add(name, limit, measured, "INFO")


# outline and starting utilization of the partition

def measure_outline(inputs):
    design = inputs.design("port_def")
    width = design.die[2] - design.die[0]
    height = design.die[3] - design.die[1]
    aspect = width / height
    return ("%.3f:1 (%.3f x %.3f um)" % (aspect, width, height),
            abs(aspect - ASPECT) <= ASPECT_TOLERANCE * ASPECT)


def core_box(design, sites):
    boxes = []
    for site, x, y, columns, lines, step_x, step_y in design.rows:
        if site not in sites:
            raise Unmeasured("row site %s is in no LEF" % site)
        site_width, site_height = sites[site]
        width = (columns - 1) * step_x + site_width if columns > 1 else site_width
        height = (lines - 1) * step_y + site_height if lines > 1 else site_height
        boxes.append((x, y, x + width, y + height))
    if not boxes:
        raise Unmeasured("%s has no rows" % design.path)
    return (min(b[0] for b in boxes), min(b[1] for b in boxes),
            max(b[2] for b in boxes), max(b[3] for b in boxes))


def measure_utilization(inputs):
    design = inputs.design("port_placed_def")
    cells, sites = inputs.cells()
    x0, y0, x1, y1 = core_box(design, sites)
    core = (x1 - x0) * (y1 - y0)
    used = 0.0
    for name, (master, place) in design.components.items():
        if master.startswith(("FILLER", "DECAP")):
            continue
        if master not in cells:
            raise Unmeasured("master %s of %s is in no LEF" % (master, name))
        width, height = cells[master]["size"]
        used += width * height
    share = 100 * used / core
    return ("%.1f%% (%.0f of %.0f um2 core, fill and decap left out)" % (share, used, core),
            abs(share - UTILIZATION) <= UTILIZATION_TOLERANCE)


def read_sites(paths):
    sites = {}
    for path in paths:
        site = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["SITE"] and len(words) == 2:
                site = words[1]
            elif site and words[:1] == ["SIZE"]:
                sites[site] = (float(words[1]), float(words[3]))
            elif site and words[:1] == ["END"]:
                site = None
    return sites


# placement of the partitions at the top

def partitions(design, size):
    placed = []
    for name in design.masters(PORT_MASTER):
        master, place = design.components[name]
        if place is None:
            raise Unmeasured("%s is not placed" % name)
        x, y, orientation = place
        width, height = oriented(0, 0, size[0], size[1], orientation)[2:]
        placed.append((name, x, y, x + width, y + height, orientation))
    if len(placed) < 2:
        raise Unmeasured("%d %s instances in %s" % (len(placed), PORT_MASTER, design.path))
    return sorted(placed, key=lambda p: p[2])


def band_gap(design, placed):
    """Index of the gap between partitions that holds the top's SRAMs."""
    rams = design.masters(TOP_MACROS[0])
    if not rams:
        raise Unmeasured("no %s in %s to locate the band" % (TOP_MACROS[0], design.path))
    gaps = set()
    for name in rams:
        master, place = design.components[name]
        y = place[1]
        for i in range(len(placed) - 1):
            if placed[i][4] <= y <= placed[i + 1][2]:
                gaps.add(i)
    if len(gaps) != 1:
        raise Unmeasured("the top's SRAMs lie in %d gaps between partitions, not one" % len(gaps))
    return gaps.pop()


def measure_channels(inputs):
    design = inputs.design("top_def")
    size, pins = inputs.abstract()
    placed = partitions(design, size)
    band = band_gap(design, placed)
    channels = []
    for i in range(len(placed) - 1):
        lower, upper = placed[i], placed[i + 1]
        if lower[3] <= upper[1] or upper[3] <= lower[1]:
            raise Unmeasured("%s and %s do not stand in one column" % (lower[0], upper[0]))
        if i != band:
            channels.append((upper[2] - lower[4], lower[0], upper[0]))
    if not channels:
        raise Unmeasured("no channel between partitions outside the band")
    widest = max(channels)
    listing = ", ".join("%s/%s %.2f" % (north, south, gap) for gap, south, north in reversed(channels))
    passed = all(0 <= gap <= CHANNEL for gap, a, b in channels)
    return "%.2f um widest (%s)" % (widest[0], listing), passed


def measure_band_edges(inputs):
    design = inputs.design("top_def")
    size, pins = inputs.abstract()
    home = pin_sides(pins, BAND_PINS, size, "N")
    if len(home) != 1:
        raise Unmeasured("the abstract's band pins lie on %d edges, not one" % len(home))
    placed = partitions(design, size)
    band = band_gap(design, placed)
    faults = []
    for i, (name, x0, y0, x1, y1, orientation) in enumerate(placed):
        wanted = "north" if i <= band else "south"
        facing = pin_sides(pins, BAND_PINS, size, orientation)
        if facing != {wanted}:
            faults.append("%s (%s) has its band pins on the %s edge, the band lies %s" % (
                name, orientation, "/".join(sorted(facing)), wanted))
        west = pin_sides(pins, ("west_",), size, orientation)
        east = pin_sides(pins, ("east_",), size, orientation)
        if west != {"west"} or east != {"east"}:
            faults.append("%s (%s) turns its west and east pins" % (name, orientation))
    if faults:
        return "; ".join(faults), False
    return "%s, all face the band" % ", ".join("%s %s" % (p[0], p[5]) for p in sorted(placed)), True


def measure_power_layers(inputs):
    design = inputs.design("top_def")
    supplies = [net for net, (use, lengths) in design.special.items() if use in SUPPLY_USES]
    if not supplies:
        raise Unmeasured("%s has no supply net among its special nets" % design.path)
    faults = []
    carried = []
    for layer in POWER_LAYERS:
        for net, (use, lengths) in sorted(design.special.items()):
            if use not in SUPPLY_USES and layer in lengths:
                faults.append("%s net %s on %s" % (use.lower(), net, layer))
        for net in sorted(supplies):
            length = design.special[net][1].get(layer, 0.0)
            if length <= 0:
                faults.append("no %s strap on %s" % (net, layer))
            carried.append("%s %s %.0f" % (layer, net, length))
    if faults:
        return "; ".join(faults), False
    return "um of straps: %s" % ", ".join(carried), True


# threshold voltage mix and counts

def cell_counts(design):
    counts = {"cells": 0, "slvt": 0, "excluded": {}}
    for name, (master, place) in design.components.items():
        if not CELL_PATTERN.search(master):
            continue
        if master.startswith(EXCLUDED):
            kind = next(prefix for prefix in EXCLUDED if master.startswith(prefix))
            counts["excluded"][kind] = counts["excluded"].get(kind, 0) + 1
            continue
        counts["cells"] += 1
        if master.endswith(SLVT_SUFFIX):
            counts["slvt"] += 1
    if counts["cells"] == 0:
        raise Unmeasured("no standard cells in %s" % design.path)
    return counts


def block_counts(inputs):
    port = cell_counts(inputs.design("port_def"))
    top_design = inputs.design("top_def")
    top = cell_counts(top_design)
    copies = len(top_design.masters(PORT_MASTER))
    if copies != PORT_COUNT:
        raise Unmeasured("%d %s instances at the top, not %d" % (copies, PORT_MASTER, PORT_COUNT))
    return {"cells": copies * port["cells"] + top["cells"], "slvt": copies * port["slvt"] + top["slvt"]}


def slvt_share(counts):
    share = 100.0 * counts["slvt"] / counts["cells"]
    return "%.1f%% (%d of %d cells)" % (share, counts["slvt"], counts["cells"]), share <= SLVT_SHARE


def excluded_text(counts):
    return ", ".join("%d %s" % (n, kind) for kind, n in sorted(counts["excluded"].items())) or "none"


def measure_slvt_level(inputs, option):
    counts = cell_counts(inputs.design(option))
    measured, passed = slvt_share(counts)
    return "%s, left out: %s" % (measured, excluded_text(counts)), passed


def measure_macros(inputs, option, master, wanted):
    design = inputs.design(option)
    found = len(design.masters(master))
    return "%d %s" % (found, master), found == wanted


def measure_block_macros(inputs):
    port = len(inputs.design("port_def").masters(PORT_MACROS[0]))
    top_design = inputs.design("top_def")
    top = len(top_design.masters(TOP_MACROS[0]))
    copies = len(top_design.masters(PORT_MASTER))
    total = copies * port + top
    passed = total == BLOCK_MACROS and copies == PORT_COUNT
    return "%d (%d partitions x %d + %d)" % (total, copies, port, top), passed


# static drop from the sign-off reports

def read_report(path):
    if not path:
        raise Unmeasured("no sign-off report given")
    try:
        report = json.load(open(path))
    except OSError as error:
        raise Unmeasured("cannot read %s (%s)" % (path, error.strerror))
    except ValueError as error:
        raise Unmeasured("%s is not JSON (%s)" % (path, error))
    if not isinstance(report, dict) or not isinstance(report.get("checks"), dict):
        raise Unmeasured("%s has no checks" % path)
    return report


def figure_value(value):
    if isinstance(value, dict):
        value = value.get("value")
    if isinstance(value, bool) or not isinstance(value, (int, float)):
        raise Unmeasured("an ir_drop_pct figure is not a number")
    return float(value)


def rail_drops(report, path):
    """Drop in percent on each rail, or on the worst rail under the name '*'."""
    check = report["checks"].get("ir")
    if "ir" in report.get("not_run", []) or check is None:
        raise Unmeasured("the ir check was not run in %s" % path)
    # an open check has run and is measured: its failing items stand on the pending list
    if check.get("status") not in ("pass", "fail", "open"):
        notes = "; ".join(check.get("notes", []))
        raise Unmeasured("the ir check is %s in %s%s" % (check.get("status"), path, ": " + notes if notes else ""))
    rails = {}
    for item in check.get("items", []):
        match = re.search(r"(-?\d+(?:\.\d+)?)\s*%", item.get("text", ""))
        if not match:
            raise Unmeasured("unparsed ir item in %s: %s %s" % (path, item.get("name"), item.get("text")))
        rails[item.get("name", "").split("/")[-1]] = float(match.group(1))
    figures = dict(report.get("figures", {}))
    figures.update(check.get("figures", {}))
    worst = None
    for key, value in figures.items():
        match = re.fullmatch(r"ir_drop_pct(?:_(\w+))?", key)
        if not match:
            continue
        if match.group(1):
            rails.setdefault(match.group(1), figure_value(value))
        else:
            worst = figure_value(value)
    if rails and worst is not None and abs(max(rails.values()) - worst) > 0.01:
        raise Unmeasured("the ir items of %s give %.3f%% at worst, its figure %.3f%%" % (
            path, max(rails.values()), worst))
    if not rails:
        if worst is None:
            raise Unmeasured("no ir_drop_pct figure in %s" % path)
        rails["*"] = worst
    return rails


def judge_ir(results, inputs):
    levels = {}
    for level in ("port", "top"):
        option = level + "_report"
        try:
            levels[level] = rail_drops(inputs.report(option), getattr(inputs.arguments, option))
        except Unmeasured as fault:
            levels[level] = fault
    for level in ("port", "top"):
        limit = "%.1f%% (sign-off holds)" % IR_SHARES[level]
        if isinstance(levels[level], Unmeasured):
            results.add("ir_%s" % level, limit, "not measured: %s" % levels[level], "INFO")
            continue
        for rail, drop in sorted(levels[level].items()):
            results.add("ir_%s_%s" % (level, rail.replace("*", "worst")), limit, "%.3f%%" % drop, "INFO")
    if any(isinstance(value, Unmeasured) for value in levels.values()):
        fault = next(value for value in levels.values() if isinstance(value, Unmeasured))
        results.add("ir_sum", "%.1f%% per rail" % IR_SUM, "not measured: %s" % fault, "FAIL")
        return
    port, top = levels["port"], levels["top"]
    rails = sorted((set(port) | set(top)) - {"*"}) or ["*"]
    for rail in rails:
        if rail not in port and "*" not in port or rail not in top and "*" not in top:
            missing = "bwr_port" if rail not in port and "*" not in port else "bwr_top"
            results.add("ir_sum_%s" % rail, "%.1f%%" % IR_SUM, "not measured: no figure for %s at %s" % (
                rail, missing), "FAIL")
            continue
        first = port[rail] if rail in port else port["*"]
        second = top[rail] if rail in top else top["*"]
        total = first + second
        worst = "" if rail in port and rail in top else ", worst rail of a level"
        measured = "%.3f%% (%.3f partition + %.3f top%s)" % (total, first, second, worst)
        # where the pending list holds a 'tool:' row for the command's drop on this rail, the own figure
        # (ir_own) stands in and the command's sum is shown only
        status = "PASS" if total <= IR_SUM else "FAIL"
        excused = tool_rows(inputs.arguments.pending) | tool_items(inputs.report("top_report"))
        if status == "FAIL" and rail in excused:
            status = "INFO"
            measured += ", the command's figure, which ir_own stands in for (tool: row in the pending list)"
        results.add("ir_sum_%s" % rail.replace("*", "worst"), "%.1f%%" % IR_SUM, measured, status)


def tool_items(report):
    """rails whose top-level drop the command itself reports as open on a 'tool:' row of the pending list"""
    rails = set()
    for item in report["checks"]["ir"].get("items", []):
        if item.get("status") == "fail" and str(item.get("pending", "")).startswith("tool:"):
            rails.add(item.get("name", "").split("/")[-1])
    return rails


def tool_rows(path):
    """rails whose top-level drop stands in the pending list as a fault of the command"""
    rails = set()
    if not path:
        return rails
    with open(path) as file:
        for line in file:
            match = re.match(r"bwr_top:ir:drop/(\S+)\s+tool:", line)
            if match:
                rails.add(match.group(1))
    return rails


# own stand-in: the top grid's drop at the partitions' pins, from the top's own IR stage

def read_own_ir(path, layout):
    """Drop in percent at the partitions' pins on each rail, under sign-off's loads and the sizing load."""
    if not path:
        raise Unmeasured("no own IR summary given")
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unmeasured("cannot read %s (%s)" % (path, error.strerror))
    digest = None
    drops = {}
    for line in lines:
        words = line.split()
        if len(words) == 2 and words[0] == "layout_sha256":
            digest = words[1]
        elif len(words) > 3 and words[0] == "ir":
            drop = re.search(r"\bpin_drop_pct (\S+)", line)
            pin = re.search(r"\bworst_pin (\S+) at (\S+) (\S+)", line)
            try:
                value = float(drop.group(1))
            except (AttributeError, ValueError):
                raise Unmeasured("unparsed own IR line in %s: %s" % (path, line))
            drops[(words[1], words[2])] = (value, pin.group(1) if pin else "?")
    if layout:
        if digest is None:
            raise Unmeasured("%s names no layout" % path)
        try:
            with open(layout, "rb") as file:
                actual = hashlib.sha256(file.read()).hexdigest()
        except OSError as error:
            raise Unmeasured("cannot read %s (%s)" % (layout, error.strerror))
        if actual != digest:
            raise Unmeasured("%s is of another layout than %s" % (path, layout))
    return drops


def judge_own_ir(results, inputs):
    arguments = inputs.arguments
    try:
        port = rail_drops(inputs.report("port_report"), arguments.port_report)
        own = read_own_ir(arguments.top_ir, arguments.top_db)
    except Unmeasured as fault:
        results.add("ir_own", "%.1f%% per rail" % IR_SUM, "not measured: %s" % fault, "FAIL")
        return
    for rail in OWN_IR_RAILS:
        name = "ir_own_%s" % rail
        if rail not in port and "*" not in port:
            results.add(name, "%.1f%%" % IR_SUM, "not measured: no figure for %s at bwr_port" % rail, "FAIL")
            continue
        if (rail, "signoff") not in own:
            results.add(name, "%.1f%%" % IR_SUM, "not measured: no sign-off load figure for %s in %s" % (
                rail, arguments.top_ir), "FAIL")
            continue
        first = port[rail] if rail in port else port["*"]
        second, pin = own[(rail, "signoff")]
        total = first + second
        measured = "%.3f%% (%.3f partition + %.3f top at %s pins)" % (total, first, second, pin)
        results.add(name, "%.1f%%" % IR_SUM, measured, "PASS" if total <= IR_SUM else "FAIL")
        if (rail, "sizing") in own:
            sizing = own[(rail, "sizing")][0]
            results.add(name + "_sizing", "not judged", "%.3f%% top at the sizing load, %.3f%% above sign-off's" % (
                sizing, sizing - second), "INFO")


def main():
    flow_home = os.environ.get("FLOW_HOME")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--port-def", default="build/bwr_port/9_route.def", help="routed partition")
    parser.add_argument("--port-placed-def", default="build/bwr_port/7_repair.def",
                        help="placed partition before the clock tree")
    parser.add_argument("--port-lef", default="build/bwr_port/views.lef", help="the partition's abstract")
    parser.add_argument("--top-def", default=None, help="routed top")
    parser.add_argument("--port-report", default="build/signoff/bwr_port/report.json")
    parser.add_argument("--top-report", default="build/signoff/bwr_top/report.json")
    parser.add_argument("--top-ir", default="build/bwr_top/9_ir.txt", help="summary of the top's own IR stage")
    parser.add_argument("--top-db", default=None, help="the layout that the own IR stage must have read")
    parser.add_argument("--pending", default="signoff/pending", help="the pending list, for its 'tool:' rows")
    parser.add_argument("--lef-dir", default=flow_home and os.path.join(flow_home, "platforms", "asap7", "lef"))
    parser.add_argument("--only", default=",".join(TARGETS))
    arguments = parser.parse_args()
    chosen = arguments.only.split(",")
    unknown = [name for name in chosen if name not in TARGETS]
    if unknown:
        parser.error("unknown target %s (known: %s)" % (unknown[0], ", ".join(TARGETS)))

    inputs = Inputs(arguments)
    results = Results()
    if "outline" in chosen:
        results.judge("outline", "%.1f:1 +-%.0f%%" % (ASPECT, 100 * ASPECT_TOLERANCE),
                      lambda: measure_outline(inputs))
    if "utilization" in chosen:
        results.judge("utilization", "%.0f%% +-%.0f points" % (UTILIZATION, UTILIZATION_TOLERANCE),
                      lambda: measure_utilization(inputs))
    if "channels" in chosen:
        results.judge("channels", "at most %.0f um" % CHANNEL, lambda: measure_channels(inputs))
    if "band_edges" in chosen:
        results.judge("band_edges", "band pins face the band", lambda: measure_band_edges(inputs))
    if "power_layers" in chosen:
        results.judge("power_layers", "%s supply only" % "/".join(POWER_LAYERS),
                      lambda: measure_power_layers(inputs))
    if "slvt" in chosen:
        limit = "at most %.0f%%" % SLVT_SHARE
        results.judge("slvt_port", limit, lambda: measure_slvt_level(inputs, "port_def"))
        results.judge("slvt_top", limit, lambda: measure_slvt_level(inputs, "top_def"))
        results.judge("slvt_block", limit, lambda: slvt_share(block_counts(inputs)))
    if "ir" in chosen:
        judge_ir(results, inputs)
        judge_own_ir(results, inputs)
    if "macros" in chosen:
        results.judge("macros_port", "%d" % PORT_MACROS[1],
                      lambda: measure_macros(inputs, "port_def", *PORT_MACROS))
        results.judge("macros_top", "%d" % TOP_MACROS[1],
                      lambda: measure_macros(inputs, "top_def", *TOP_MACROS))
        results.judge("macros_block", "%d" % BLOCK_MACROS, lambda: measure_block_macros(inputs))
    if "cells" in chosen:
        results.inform("cells_block", "about %d (not judged)" % BLOCK_CELLS,
                       lambda: "%d" % block_counts(inputs)["cells"])

    print("%d targets, %d failed" % (len(results.lines), results.failed))
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
