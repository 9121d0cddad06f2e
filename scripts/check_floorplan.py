#!/usr/bin/env python3
"""Hold the placed partition and the layout flow's settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys

CHECKS = ("outline", "utilization", "keepouts", "pins", "macros", "scan", "layers")

# floorplan targets of the partition
ASPECT = 1.6
UTILIZATION = 0.52
PLACED_UTILIZATION = (0.50, 0.62)
EDGE_KEEPOUT = 14.0
ROW_PIECE = 14.0
MACRO_HALO = 1.0
CORE_CHAINS = 8
TOP_LAYER = "M6"
EDGE_LAYERS = {"left": "M4", "right": "M4", "bottom": "M5", "top": "M5"}
MACRO = "fakeregfile_64x64"
BUCKET_PATH = r"u_meter.*bank"
HOLD_PATH = r"u_hold_buffer"
BUFFERS = ("BUF", "HB")
INVERTERS = ("INV", "CKINV")
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


class Fault(Exception):
    pass


def tokens_of(text):
    return re.findall(r"\(|\)|;|[^\s();]+", text)


def section(text, name):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
    if not match:
        return []
    statements = []
    for chunk in match.group(1).split(";"):
        words = tokens_of(chunk)
        if words and words[0] == "-":
            statements.append(words[1:])
    return statements


def read_lef_cells(paths):
    cells = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    cells[name] = {"size": (0.0, 0.0), "pins": {}, "class": ""}
                elif name and words[0] == "CLASS" and not cells[name]["class"]:
                    cells[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    cells[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and words[0] == "DIRECTION":
                    cells[name]["pins"][pin] = words[1]
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return cells


class Layout:
    def __init__(self, path, cells):
        text = open(path).read()
        self.dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [float(v) / self.dbu for v in re.search(
            r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
        self.die = die
        self.rows = []
        for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, count, _, step, _ = (int(v) for v in match.groups())
            self.rows.append((x / self.dbu, y / self.dbu, count * step / self.dbu))
        self.components = {}
        for words in section(text, "COMPONENTS"):
            name, master = words[0], words[1]
            place = None
            for i, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                    place = (float(words[i + 2]) / self.dbu, float(words[i + 3]) / self.dbu, words[i + 5])
            self.components[name] = (master, place)
        self.pins = {}
        for words in section(text, "PINS"):
            name = words[0]
            layer = words[words.index("LAYER") + 1] if "LAYER" in words else None
            place = None
            for i, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM"):
                    place = (float(words[i + 2]) / self.dbu, float(words[i + 3]) / self.dbu)
            net = words[words.index("NET") + 1] if "NET" in words else name
            self.pins[name] = (layer, place, net)
        self.nets = {}
        self.net_of = {}
        for words in section(text, "NETS"):
            name = words[0]
            members = []
            i = 1
            while i < len(words) and words[i] == "(":
                members.append((words[i + 1], words[i + 2]))
                self.net_of[(words[i + 1], words[i + 2])] = name
                i += 4
            self.nets[name] = members
        self.special_layers = set(re.findall(r"\+ (?:ROUTED|NEW|FIXED|SHIELD) (M\d|Pad)", text))
        self.routed_layers = set()
        nets_text = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
        if nets_text:
            self.routed_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d|Pad)", nets_text.group(1)))
        self.cells = cells

    def size(self, name):
        master, place = self.components[name]
        width, height = self.cells[master]["size"]
        if place and place[2] in ("W", "E", "FW", "FE"):
            width, height = height, width
        return width, height

    def box(self, name):
        master, place = self.components[name]
        width, height = self.size(name)
        return (place[0], place[1], place[0] + width, place[1] + height)

    def core(self):
        xs = [r[0] for r in self.rows] + [r[0] + r[2] for r in self.rows]
        ys = [r[1] for r in self.rows]
        height = self.cells and 0.27
        return (min(xs), min(ys), max(xs), max(ys) + height)

    def macros(self):
        return sorted(n for n, (m, p) in self.components.items() if m == MACRO)

    def driver(self, net):
        for instance, pin in self.nets.get(net, []):
            if instance == "PIN":
                if pin in self.pins and pin.startswith(("scan_in", "scan_en", "clk", "ring_clk")):
                    return ("PIN", pin)
                continue
            master = self.components[instance][0]
            if self.cells[master]["pins"].get(pin) == "OUTPUT":
                return (instance, pin)
        for name, (layer, place, pin_net) in self.pins.items():
            if pin_net == net and self.port_direction(name) == "INPUT":
                return ("PIN", name)
        return None

    def port_direction(self, name):
        return "OUTPUT" if name.startswith(("east_", "status_", "ring_out", "scan_out", "west_ready",
                                            "west_nonposted", "credit_ready")) else "INPUT"


def check_outline(layout, settings):
    width = layout.die[2] - layout.die[0]
    height = layout.die[3] - layout.die[1]
    aspect = width / height
    if abs(aspect - ASPECT) > 0.03 * ASPECT:
        raise Fault("outline %.2f x %.2f um is %.3f:1, not %.1f:1" % (width, height, aspect, ASPECT))
    if settings["aspect"] != ASPECT:
        raise Fault("the floorplan script sizes the outline at %s:1" % settings["aspect"])
    return "outline %.2f x %.2f um (%.3f:1)" % (width, height, aspect)


def check_utilization(layout, settings):
    if settings["utilization"] != UTILIZATION:
        raise Fault("the floorplan script sizes the core for %s utilization" % settings["utilization"])
    core = layout.core()
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for name, (master, place) in layout.components.items():
        if master.startswith(("FILLER", "DECAP")):
            continue
        width, height = layout.cells[master]["size"]
        used += width * height
    share = used / core_area
    if not PLACED_UTILIZATION[0] <= share <= PLACED_UTILIZATION[1]:
        raise Fault("utilization %.1f%% is outside %.0f%% to %.0f%%" % (
            100 * share, 100 * PLACED_UTILIZATION[0], 100 * PLACED_UTILIZATION[1]))
    return "utilization %.1f%% of a %.0f um2 core" % (100 * share, core_area)


def gaps(low, high, spans):
    """Free stretches between low and high that the spans leave."""
    free = []
    position = low
    for start, end in sorted(spans):
        if start > position + 1e-6:
            free.append((position, start))
        position = max(position, end)
    if high > position + 1e-6:
        free.append((position, high))
    return free


def check_keepouts(layout, settings):
    core = layout.core()
    boxes = {name: layout.box(name) for name in layout.macros()}
    for name, (x0, y0, x1, y1) in boxes.items():
        for label, distance in (("west", x0 - core[0]), ("east", core[2] - x1),
                                ("south", y0 - core[1]), ("north", core[3] - y1)):
            if 0.3 < distance < EDGE_KEEPOUT:
                raise Fault("%s is %.2f um from the %s core edge: flush or at least %.0f um" % (
                    name, distance, label, EDGE_KEEPOUT))
    for name, box in boxes.items():
        spans = [(b[0], b[2]) for other, b in boxes.items()
                 if other != name and b[1] < box[3] and b[3] > box[1]]
        for start, end in gaps(core[0], core[2], spans + [(box[0], box[2])]):
            if end - start < EDGE_KEEPOUT and start > core[0] + 0.3 and end < core[2] - 0.3:
                raise Fault("the gap of %.2f um between macros at x %.2f holds rows without taps" % (end - start, start))
    for x, y, width in layout.rows:
        if width < ROW_PIECE:
            raise Fault("a row piece of %.2f um at (%.2f, %.2f) gets no tap" % (width, x, y))
    for name, (master, place) in layout.components.items():
        if master == MACRO or place is None or layout.cells[master]["class"].startswith("CORE WELLTAP"):
            continue
        width, height = layout.cells[master]["size"]
        cx, cy = place[0] + width / 2, place[1] + height / 2
        for macro, (x0, y0, x1, y1) in boxes.items():
            if x0 - MACRO_HALO < cx < x1 + MACRO_HALO and y0 - MACRO_HALO < cy < y1 + MACRO_HALO:
                raise Fault("%s lies in the halo of %s" % (name, macro))
    return "%d macros flush or %.0f um from the core edges, %d row pieces of %.0f um or more, halos clear" % (
        len(boxes), EDGE_KEEPOUT, len(layout.rows), ROW_PIECE)


def side_of(layout, place):
    x, y = place
    distances = {"left": x - layout.die[0], "right": layout.die[2] - x,
                 "bottom": y - layout.die[1], "top": layout.die[3] - y}
    return min(distances, key=distances.get)


def check_pins(layout, settings):
    counts = {}
    for name, (layer, place, net) in layout.pins.items():
        if name in ("VDD", "VSS"):
            continue
        if place is None:
            raise Fault("pin %s is not placed" % name)
        side = side_of(layout, place)
        expected = "left" if name.startswith("west_") else "right" if name.startswith("east_") else "bottom"
        if side != expected:
            raise Fault("pin %s is on the %s edge, not the %s edge" % (name, side, expected))
        if layer != EDGE_LAYERS[side]:
            raise Fault("pin %s is on %s, not %s" % (name, layer, EDGE_LAYERS[side]))
        counts[side] = counts.get(side, 0) + 1
    return "pins by edge: " + ", ".join("%s %d" % item for item in sorted(counts.items()))


def pin_edge(layout, name):
    """x of the macro's signal pin edge and the side it faces."""
    x0, y0, x1, y1 = layout.box(name)
    orientation = layout.components[name][1][2]
    if orientation == "N":
        return x0, "west"
    if orientation == "FN":
        return x1, "east"
    raise Fault("%s has orientation %s: only R0 and MY keep its pin edge upright" % (name, orientation))


def check_macros(layout, settings):
    macros = layout.macros()
    banks = [m for m in macros if re.search(BUCKET_PATH, m)]
    holds = [m for m in macros if re.search(HOLD_PATH, m)]
    if len(banks) != 8 or len(holds) != 6 or len(macros) != 14:
        raise Fault("expected 8 bucket banks and 6 hold-buffer macros, found %d and %d of %d" % (
            len(banks), len(holds), len(macros)))
    centre = (layout.die[0] + layout.die[2]) / 2
    for name in banks:
        box = layout.box(name)
        if (box[0] + box[2]) / 2 > centre:
            raise Fault("bucket bank %s lies east of centre" % name)
    for name in holds:
        box = layout.box(name)
        if (box[0] + box[2]) / 2 < centre:
            raise Fault("hold-buffer macro %s lies west of centre" % name)
    core = layout.core()
    facing = 0
    for name in macros:
        edge, side = pin_edge(layout, name)
        x0, y0, x1, y1 = layout.box(name)
        # the channel in front of the pin edge must be logic, and another pin edge may close it
        reach = EDGE_KEEPOUT
        front = (edge - reach, edge) if side == "west" else (edge, edge + reach)
        if (side == "west" and edge - core[0] < reach) or (side == "east" and core[2] - edge < reach):
            raise Fault("%s has its pin edge toward the core edge: wrong orientation" % name)
        for other in macros:
            if other == name:
                continue
            b = layout.box(other)
            if b[1] < y1 and b[3] > y0 and b[0] < front[1] - 1e-3 and b[2] > front[0] + 1e-3:
                raise Fault("%s faces the back of %s across its pin channel: wrong orientation" % (name, other))
        for other in macros:
            if other == name:
                continue
            other_edge, other_side = pin_edge(layout, other)
            b = layout.box(other)
            if b[1] == y0 and other_side != side and abs(other_edge - edge) < 3 * EDGE_KEEPOUT and \
                    (other_edge < edge) == (side == "west"):
                facing += 1
                break
    if facing < 12:
        raise Fault("only %d macros face a partner across a channel, 12 should (wrong orientation)" % facing)
    return "8 bucket banks west and 6 hold-buffer macros east of centre, %d in facing pairs" % facing


def trace_clock(layout, net, depth=0, inverted=False):
    """Port behind a clock or enable net, through clock gates, buffers and inverter pairs."""
    if depth > 64:
        return None
    driver = layout.driver(net)
    if driver is None:
        return None
    instance, pin = driver
    if instance == "PIN":
        return pin + " inverted" if inverted else pin
    master = layout.components[instance][0]
    if master.startswith("ICG"):
        return trace_clock(layout, layout.net_of.get((instance, "CLK")), depth + 1, inverted)
    if master.startswith(BUFFERS + INVERTERS):
        return trace_clock(layout, layout.net_of.get((instance, "A")), depth + 1,
                           inverted != master.startswith(INVERTERS))
    return None


def following(layout, net, depth=0):
    """Scan flops whose SI the net reaches, through buffers only."""
    found = []
    if depth > 16:
        return found
    for instance, pin in layout.nets.get(net, []):
        if instance == "PIN":
            continue
        master = layout.components[instance][0]
        if master.startswith("SDFH") and pin == "SI":
            found.append(instance)
        elif master.startswith(BUFFERS + INVERTERS) and pin == "A":
            found.extend(following(layout, layout.net_of.get((instance, "Y")), depth + 1))
    return found


def reaches_port(layout, net, port, depth=0):
    if depth > 16 or net is None:
        return False
    for instance, pin in layout.nets.get(net, []):
        if instance == "PIN" and pin == port:
            return True
        if instance != "PIN" and layout.components[instance][0].startswith(BUFFERS + INVERTERS) and pin == "A":
            if reaches_port(layout, layout.net_of.get((instance, "Y")), port, depth + 1):
                return True
    return layout.pins.get(port, (None, None, None))[2] == net


def check_scan(layout, settings):
    if settings["chains"] != CORE_CHAINS:
        raise Fault("the stitch script makes %s core chains, not %d" % (settings["chains"], CORE_CHAINS))
    flops = {n for n, (m, p) in layout.components.items() if m.startswith("SDFH")}
    plain = [n for n, (m, p) in layout.components.items() if m.startswith(("DFF", "DHL", "DLL"))]
    if plain:
        raise Fault("%d registers are not scan flops, such as %s" % (len(plain), plain[0]))
    seen = set()
    lengths = []
    for index in range(CORE_CHAINS + 1):
        port = "scan_in[%d]" % index
        if port not in layout.pins:
            raise Fault("no port %s" % port)
        net = layout.pins[port][2]
        chain = []
        while True:
            nexts = following(layout, net)
            if len(nexts) > 1:
                raise Fault("chain %d forks at net %s" % (index, net))
            if not nexts:
                break
            flop = nexts[0]
            if flop in seen:
                raise Fault("chain %d loops at %s" % (index, flop))
            seen.add(flop)
            chain.append(flop)
            net = layout.net_of.get((flop, "QN"))
        if not chain:
            raise Fault("chain %d is empty" % index)
        if not reaches_port(layout, net, "scan_out[%d]" % index):
            raise Fault("chain %d ends at %s without reaching scan_out[%d]" % (index, chain[-1], index))
        if "first_stage" in chain[-1]:
            raise Fault("chain %d ends on the first stage of a synchronizer, %s" % (index, chain[-1]))
        for first, second in zip(chain, chain[1:] + [None]):
            if "first_stage" in first and (second is None or "second_stage" not in second):
                raise Fault("chain %d shifts the synchronizer stage %s into %s" % (index, first, second))
        wanted = "ring_clk" if index == CORE_CHAINS else "clk"
        for flop in chain:
            root = trace_clock(layout, layout.net_of.get((flop, "CLK")))
            if root != wanted:
                raise Fault("chain %d holds %s, clocked from %s, not %s" % (index, flop, root, wanted))
            enable = layout.net_of.get((flop, "SE"))
            if trace_clock(layout, enable) != "scan_en":
                raise Fault("the scan enable of %s does not come from scan_en" % flop)
        lengths.append(len(chain))
    missing = flops - seen
    if missing:
        raise Fault("%d scan flops are on no chain, such as %s" % (len(missing), sorted(missing)[0]))
    for name, (master, place) in layout.components.items():
        if master.startswith("ICG") and trace_clock(layout, layout.net_of.get((name, "SE"))) != "scan_en":
            raise Fault("the test enable of clock gate %s does not come from scan_en" % name)
    core = lengths[:CORE_CHAINS]
    if max(core) - min(core) > 2:
        raise Fault("core chains are unbalanced: %s" % core)
    return "chains %s, ring chain %d" % ("/".join(str(n) for n in core), lengths[-1])


def check_layers(layout, settings):
    if settings["top_layer"] != TOP_LAYER:
        raise Fault("the flow routes signals up to %s, not %s" % (settings["top_layer"], TOP_LAYER))
    limit = LAYERS.index(TOP_LAYER)
    for layer in layout.special_layers | layout.routed_layers:
        if LAYERS.index(layer) > limit:
            raise Fault("wires on %s, above %s" % (layer, TOP_LAYER))
    for name, (layer, place, net) in layout.pins.items():
        if layer and LAYERS.index(layer) > limit:
            raise Fault("pin %s on %s, above %s" % (name, layer, TOP_LAYER))
    return "signals M2 to %s, supply and pins at or below it" % TOP_LAYER


def read_settings(flow):
    def grab(path, pattern):
        text = open(os.path.join(flow, path)).read()
        match = re.search(pattern, text, re.M)
        if not match:
            raise Fault("no setting matching '%s' in %s" % (pattern, path))
        return match.group(1)
    return {
        "utilization": float(grab("port_floorplan.tcl", r"^set utilization ([\d.]+)")),
        "aspect": float(grab("port_floorplan.tcl", r"^set aspect ([\d.]+)")),
        "top_layer": grab("port_floorplan.tcl", r"^set_routing_layers -signal M\d-(M\d)"),
        "chains": int(grab("scan_stitch.tcl", r"^set core_chain_count (\d+)")),
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--flow", default="flow")
    parser.add_argument("--only", default=",".join(CHECKS))
    arguments = parser.parse_args()
    lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    cells = read_lef_cells([os.path.join(lef_dir, name) for name in (
        "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_64x64.lef")])
    try:
        settings = read_settings(arguments.flow)
    except (Fault, OSError) as fault:
        print("FAIL settings: %s" % fault)
        print("0 passed, 1 failed")
        return 1
    layout = Layout(arguments.def_file, cells)
    failed = 0
    passed = 0
    for name in arguments.only.split(","):
        check = globals()["check_" + name]
        try:
            print("pass %s: %s" % (name, check(layout, settings)))
            passed += 1
        except Fault as fault:
            print("FAIL %s: %s" % (name, fault))
            failed += 1
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
