#!/usr/bin/env python3
"""Scan shift simulation of a gate-level netlist through every chain."""

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

CHAIN_COUNT = 9
CLOCKS = ("clk", "ring_clk")

# Every register resets synchronously, so the reset pins reach only D inputs and the shift is the
# same at either level. They are held released, as the tester holds them.
RESETS = ("rst_n", "ring_rst_n")
SHIFT_PERIOD_NS = 10

SCAN_FLOP = re.compile(r"^SDFHx\d+_ASAP7_75t_(R|L|SL)$")
PLAIN_FLOP = re.compile(r"^DFFHQNx\d+_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL)$")
THRESHOLD = re.compile(r"_ASAP7_75t_(L|SL)$")

REPOSITORY = Path(__file__).resolve().parent.parent
CELL_MODELS = (
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
)
MACRO_MODELS = ("macros/fakeregfile_64x64.sv", "macros/fakeregfile_128x64.sv")

# Verilator evaluates the kit's flip-flop primitive as soon as its clock rises, so a value runs
# through two chain stages on one edge. The flops get these models instead, with the kit's function.
FLOP_MODELS = """\
module scan_shift_sdfh (output logic QN, input logic D, input logic SE, input logic SI, input logic CLK);
  always_ff @(posedge CLK) QN <= SE ? ~SI : ~D;
endmodule

module scan_shift_dffhqn (output logic QN, input logic D, input logic CLK);
  always_ff @(posedge CLK) QN <= ~D;
endmodule
"""


class NetlistError(Exception):
    pass


class TraceError(Exception):
    pass


# netlist reading

TOKEN = re.compile(r"""
    \s+
  | //[^\n]*
  | /\*.*?\*/
  | \(\*.*?\*\)
  | (?P<esc>\\\S+)
  | (?P<num>\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<id>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<sym>.)
""", re.S | re.X)
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "logic"}


def net_name(token):
    if token.startswith("\\"):
        name = token[1:]
        return name if SIMPLE_NAME.match(name) else token
    return token


class Tokens:
    def __init__(self, text, path):
        self.text = text
        self.path = path
        self.iterator = self._scan()
        self.current = next(self.iterator)

    def _scan(self):
        for match in TOKEN.finditer(self.text):
            kind = match.lastgroup
            if kind:
                yield kind, match.group(kind), match.start(), match.end()
        yield "end", "", len(self.text), len(self.text)

    def peek(self):
        return self.current

    def take(self, expected=None):
        token = self.current
        if expected is not None and token[1] != expected:
            line = self.text.count("\n", 0, token[2]) + 1
            raise NetlistError(f"{self.path}:{line}: expected '{expected}', found '{token[1]}'")
        self.current = next(self.iterator)
        return token

    def skip_to(self, symbol):
        while self.current[1] != symbol:
            if self.current[0] == "end":
                raise NetlistError(f"{self.path}: missing '{symbol}'")
            self.take()
        return self.take()


class Instance:
    def __init__(self, cell, name, type_span, name_span):
        self.cell = cell
        self.name = name
        self.type_span = type_span
        self.name_span = name_span
        self.span = None
        self.pins = {}
        self.pin_spans = {}
        self.bits = {}


class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.span = None
        self.stub = None
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.declared = set()
        self.instances = []
        self.assigns = []
        self.loads = None
        self.find = None
        self.port_bits = {}


def parse_range(tokens):
    tokens.take("[")
    msb = int(tokens.take()[1])
    tokens.take(":")
    lsb = int(tokens.take()[1])
    tokens.take("]")
    return msb, lsb


def parse_expression(tokens):
    kind, text, _, _ = tokens.peek()
    if text == "{":
        tokens.take()
        items = []
        while True:
            if tokens.peek()[0] == "num" and "'" not in tokens.peek()[1]:
                count = int(tokens.take()[1])
                tokens.take("{")
                inner = parse_expression(tokens)
                tokens.take("}")
                items.append(("repeat", count, inner))
            else:
                items.append(parse_expression(tokens))
            if tokens.peek()[1] == ",":
                tokens.take()
                continue
            tokens.take("}")
            return ("concat", items)
    if kind == "num":
        tokens.take()
        return ("const", text)
    if kind in ("id", "esc"):
        tokens.take()
        name = net_name(text)
        if tokens.peek()[1] == "[":
            tokens.take()
            high = int(tokens.take()[1])
            if tokens.peek()[1] == ":":
                tokens.take()
                low = int(tokens.take()[1])
                tokens.take("]")
                return ("net", name, (high, low))
            tokens.take("]")
            return ("net", name, high)
        return ("net", name, None)
    raise NetlistError(f"{tokens.path}: unexpected '{text}' in an expression")


def constant_bits(text):
    match = re.match(r"^(\d*)'[sS]?([bBoOdDhH])\s*([0-9a-fA-FxXzZ_?]+)$", text)
    if not match:
        value = int(text)
        return [f"<{(value >> i) & 1}>" for i in range(31, -1, -1)]
    width = int(match.group(1) or 32)
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    if base == "b":
        bits = list(digits)
    elif base in "oh" and re.fullmatch(r"[0-9a-f]+", digits):
        value = int(digits, 8 if base == "o" else 16)
        bits = list(format(value, "b"))
    elif base == "d":
        bits = list(format(int(digits), "b"))
    else:
        bits = ["x"] * width
    bits = (["0"] * width + bits)[-width:]
    return [f"<{bit if bit in '01' else 'x'}>" for bit in bits]


def expand(module, expression):
    kind = expression[0]
    if kind == "const":
        return constant_bits(expression[1])
    if kind == "concat":
        bits = []
        for item in expression[1]:
            bits.extend(expand(module, item))
        return bits
    if kind == "repeat":
        return expand(module, expression[2]) * expression[1]
    _, name, select = expression
    if select is None:
        if name in module.ranges:
            msb, lsb = module.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]
    if isinstance(select, tuple):
        high, low = select
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]
    return [f"{name}[{select}]"]


def parse_module(tokens, path):
    start = tokens.take("module")[2]
    module = Module(net_name(tokens.take()[1]), path)
    if tokens.peek()[1] == "#":
        tokens.skip_to(")")
    if tokens.peek()[1] == "(":
        tokens.take()
        direction = None
        width = None
        while tokens.peek()[1] != ")":
            text = tokens.peek()[1]
            if text in ("input", "output", "inout"):
                direction = tokens.take()[1]
                width = None
                continue
            if text in ("wire", "logic", "reg", "signed"):
                tokens.take()
                continue
            if text == "[":
                width = parse_range(tokens)
                continue
            if text == ",":
                tokens.take()
                continue
            name = net_name(tokens.take()[1])
            module.ports.append(name)
            if direction:
                module.directions[name] = direction
                if width:
                    module.ranges[name] = width
        tokens.take(")")
    tokens.take(";")

    while True:
        kind, text, _, _ = tokens.peek()
        if kind == "end":
            raise NetlistError(f"{path}: module {module.name} has no endmodule")
        if text == "endmodule":
            end = tokens.take()[3]
            break
        if text in DECLARATIONS:
            keyword = tokens.take()[1]
            width = None
            while tokens.peek()[1] != ";":
                text = tokens.peek()[1]
                if text in ("wire", "logic", "reg", "signed"):
                    tokens.take()
                elif text == "[":
                    width = parse_range(tokens)
                elif text == ",":
                    tokens.take()
                else:
                    name = net_name(tokens.take()[1])
                    module.declared.add(name)
                    if width:
                        module.ranges[name] = width
                    if keyword in ("input", "output", "inout"):
                        module.directions[name] = keyword
            tokens.take(";")
            continue
        if text == "assign":
            tokens.take()
            left = parse_expression(tokens)
            tokens.take("=")
            right = parse_expression(tokens)
            tokens.take(";")
            module.assigns.append((left, right))
            continue
        if kind in ("id", "esc"):
            cell_token = tokens.take()
            if tokens.peek()[1] == "#":
                tokens.take()
                tokens.take("(")
                depth = 1
                while depth:
                    symbol = tokens.take()[1]
                    depth += {"(": 1, ")": -1}.get(symbol, 0)
            name_token = tokens.take()
            name = net_name(name_token[1])
            instance = Instance(net_name(cell_token[1]), name, cell_token[2:4], name_token[2:4])
            tokens.take("(")
            while tokens.peek()[1] != ")":
                if tokens.peek()[1] == ",":
                    tokens.take()
                    continue
                if tokens.peek()[1] != ".":
                    raise NetlistError(f"{path}: {module.name}/{name} connects by position, not by name")
                tokens.take(".")
                pin = net_name(tokens.take()[1])
                tokens.take("(")
                if tokens.peek()[1] == ")":
                    expression = None
                    span = (tokens.peek()[2], tokens.peek()[2])
                else:
                    first = tokens.peek()[2]
                    expression = parse_expression(tokens)
                    span = (first, tokens.peek()[2])
                tokens.take(")")
                instance.pins[pin] = expression
                instance.pin_spans[pin] = span
            tokens.take(")")
            instance.span = (cell_token[2], tokens.take(";")[3])
            module.instances.append(instance)
            continue
        raise NetlistError(f"{path}: unexpected '{text}' in module {module.name}")

    module.span = (start, end)
    return module


def read_netlists(paths):
    modules = {}
    texts = {}
    for path in paths:
        text = Path(path).read_text()
        texts[path] = text
        tokens = Tokens(text, path)
        while tokens.peek()[0] != "end":
            if tokens.peek()[1] == "module":
                module = parse_module(tokens, path)
                other = modules.get(module.name)
                if other and other.instances and module.instances:
                    raise NetlistError(f"module {module.name} is defined twice, in {other.path} and {path}")
                if other and other.instances:
                    other.stub = module
                    continue
                if other:
                    module.stub = other
                modules[module.name] = module
            else:
                tokens.take()
    return modules, texts


# connectivity

def connect(modules, module):
    if module.loads is not None:
        return
    parent = {}

    def find(key):
        root = key
        while parent.get(root, root) != root:
            root = parent[root]
        while parent.get(key, key) != root:
            parent[key], key = root, parent[key]
        return root

    for left, right in module.assigns:
        left_bits = expand(module, left)
        right_bits = expand(module, right)
        if len(left_bits) != len(right_bits):
            raise NetlistError(f"{module.name}: assign of {len(right_bits)} bits to {len(left_bits)}")
        for a, b in zip(left_bits, right_bits):
            ra, rb = find(a), find(b)
            if ra != rb:
                parent[ra] = rb

    loads = {}
    for index, instance in enumerate(module.instances):
        bits_by_pin = {}
        child = modules.get(instance.cell)
        for pin, expression in instance.pins.items():
            bits = expand(module, expression) if expression else []
            if child is None:
                names = [pin] if len(bits) == 1 else [f"{pin}#{i}" for i in range(len(bits))]
            elif pin in child.ranges:
                msb, lsb = child.ranges[pin]
                step = -1 if msb >= lsb else 1
                names = [f"{pin}[{i}]" for i in range(msb, lsb + step, step)]
                if bits and len(bits) != len(names):
                    raise NetlistError(f"{module.name}/{instance.name}: {len(bits)} bits on port {pin}")
            else:
                names = [pin]
            for name, bit in zip(names, bits):
                key = find(bit)
                bits_by_pin[name] = key
                loads.setdefault(key, []).append((index, name))
        instance.bits = bits_by_pin
    module.find = find
    module.loads = loads
    module.port_bits = {}
    for port in module.ports:
        for bit in expand(module, ("net", port, None)):
            module.port_bits.setdefault(find(bit), []).append(bit)


# chain tracing

class Segment:
    def __init__(self):
        self.flops = 0
        self.inversions = 0
        self.links = []
        self.end = None


def follow(modules, module, key):
    """Endpoints reached from a net through buffers and inverters."""
    endpoints = []
    frontier = [(key, 0)]
    seen = {key}
    while frontier:
        net, inversions = frontier.pop()
        for bit in module.port_bits.get(net, []):
            if bit.startswith("scan_out[") and module.directions.get(bit.split("[")[0]) == "output":
                endpoints.append(("port", bit, inversions, None))
        for index, pin in module.loads.get(net, []):
            instance = module.instances[index]
            cell = instance.cell
            if cell in modules:
                if pin.startswith("scan_in["):
                    endpoints.append(("partition", pin, inversions, index))
            elif pin == "SI":
                endpoints.append(("flop", pin, inversions, index))
            elif pin == "A" and (BUFFER.match(cell) or INVERTER.match(cell)):
                output = instance.bits.get("Y")
                step = 1 if INVERTER.match(cell) else 0
                if output and output not in seen:
                    seen.add(output)
                    frontier.append((output, inversions + step))
    return endpoints


def trace(modules, module, start, cache, depth=0):
    if (module.name, start) in cache:
        return cache[module.name, start]
    if depth > 4:
        raise TraceError(f"partitions nested too deeply at {module.name}")
    connect(modules, module)
    segment = Segment()
    key = module.find(start)
    visited = set()
    while True:
        endpoints = follow(modules, module, key)
        if not endpoints:
            last = segment.links[-1] if segment.links else None
            where = f"{module.name}/{module.instances[last[1]].name}" if last else f"{module.name}/{start}"
            raise TraceError(f"the chain ends after {where}: no scan input or scan output is reached")
        if len(endpoints) > 1:
            names = ", ".join(e[1] if e[0] == "port" else module.instances[e[3]].name for e in endpoints[:4])
            raise TraceError(f"the chain forks in {module.name} to {names}")
        kind, pin, inversions, index = endpoints[0]
        segment.inversions += inversions
        if kind == "port":
            segment.end = pin
            break
        instance = module.instances[index]
        if index in visited:
            raise TraceError(f"the chain loops back to {module.name}/{instance.name}")
        visited.add(index)
        if kind == "flop":
            if not SCAN_FLOP.match(instance.cell):
                raise TraceError(f"{module.name}/{instance.name} ({instance.cell}) is not a scan flop")
            if "QN" not in instance.bits:
                raise TraceError(f"{module.name}/{instance.name} has no QN connection")
            segment.flops += 1
            segment.inversions += 1
            segment.links.append((module, index, None))
            key = instance.bits["QN"]
            continue
        child = modules[instance.cell]
        if not child.instances:
            raise TraceError(f"{module.name}/{instance.name} is a black box: give the netlist of {child.name} too")
        inner = trace(modules, child, pin, cache, depth + 1)
        segment.flops += inner.flops
        segment.inversions += inner.inversions
        segment.links.append((module, index, inner))
        if inner.end not in instance.bits:
            raise TraceError(f"{module.name}/{instance.name} leaves {inner.end} unconnected")
        key = instance.bits[inner.end]
    cache[module.name, start] = segment
    return segment


# simulation copy of the netlist

def cell_replacement(cell, kit_flops):
    if SCAN_FLOP.match(cell) and not kit_flops:
        return "scan_shift_sdfh"
    if PLAIN_FLOP.match(cell) and not kit_flops:
        return "scan_shift_dffhqn"
    if THRESHOLD.search(cell):
        return THRESHOLD.sub("_ASAP7_75t_R", cell)
    return None


def break_edit(segment, texts, mode):
    """Moves the SI pin of the middle flop onto the net of the previous flop's SI, or leaves it open."""
    flops = [(module, index) for module, index, inner in segment.links if inner is None]
    if len(flops) < 2:
        inner = next((inner for _, _, inner in segment.links if inner is not None), None)
        if inner is None:
            raise TraceError("fewer than two flops in the chain")
        return break_edit(inner, texts, mode)
    module, index = flops[len(flops) // 2]
    instance = module.instances[index]
    previous = module.instances[flops[len(flops) // 2 - 1][1]]
    start, end = previous.pin_spans["SI"]
    replacement = texts[module.path][start:end] if mode == "skip" else ""
    return module.path, instance.pin_spans["SI"], replacement, f"{module.name}/{instance.name}"


def write_copies(modules, texts, work, edit, kit_flops):
    copies = []
    for number, (path, text) in enumerate(texts.items()):
        edits = []
        for module in modules.values():
            if module.stub is not None and module.stub.path == path:
                edits.append((module.stub.span[0], module.stub.span[1], ""))
            if module.path != path:
                continue
            for instance in module.instances:
                if not instance.pins and PHYSICAL.match(instance.cell):
                    edits.append((instance.span[0], instance.span[1], ""))
                    continue
                replacement = cell_replacement(instance.cell, kit_flops)
                if replacement:
                    edits.append((instance.type_span[0], instance.type_span[1], replacement))
                if instance.name in module.declared:
                    # verilator refuses an instance that has the name of a net
                    edits.append((instance.name_span[0], instance.name_span[1], f"{instance.name}_cell"))
        if edit and edit[0] == path:
            edits.append((edit[1][0], edit[1][1], edit[2]))
        edits.sort()
        pieces = []
        position = 0
        for start, end, replacement in edits:
            pieces.append(text[position:start])
            pieces.append(replacement)
            position = end
        pieces.append(text[position:])
        copy = work / f"netlist_{number}.v"
        copy.write_text("".join(pieces))
        copies.append(copy)
    if not kit_flops:
        models = work / "flop_models.sv"
        models.write_text(FLOP_MODELS)
        copies.append(models)
    return copies


# testbench

def write_bench(top, segments, cycles, seed, resets_asserted, path):
    lengths = []
    inversions = []
    for chain in range(CHAIN_COUNT):
        segment = segments.get(chain)
        lengths.append(segment.flops if segment else 0)
        inversions.append(segment.inversions % 2 if segment else 0)
    reset_level = "1'b0" if resets_asserted else "1'b1"

    connections = []
    for port in top.ports:
        direction = top.directions.get(port)
        if port in CLOCKS:
            connections.append(f".{port}({port})")
        elif port in RESETS:
            connections.append(f".{port}({reset_level})")
        elif port == "scan_en":
            connections.append(".scan_en(1'b1)")
        elif port in ("scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif direction == "input":
            connections.append(f".{port}('0)")
        else:
            connections.append(f".{port}()")
    missing = [p for p in ("scan_en", "scan_in", "scan_out") + CLOCKS if p not in top.ports]
    if missing:
        raise NetlistError(f"{top.name} has no port {', '.join(missing)}")

    clocks = "\n".join(f"  logic {clock} = 1'b0;" for clock in CLOCKS)
    toggles = "\n".join(f"  always #(PERIOD_NS / 2.0) {clock} = ~{clock};" for clock in CLOCKS)
    joined = ",\n    ".join(connections)
    path.write_text(f"""\
`timescale 1ns/1ps
module scan_shift_bench;
  localparam int CHAINS = {CHAIN_COUNT};
  localparam int CYCLES = {cycles};
  localparam real PERIOD_NS = {SHIFT_PERIOD_NS};
  localparam bit [CHAINS*32-1:0] LENGTHS = {{{", ".join(f"32'd{n}" for n in reversed(lengths))}}};
  localparam bit [CHAINS-1:0] INVERTED = {CHAIN_COUNT}'b{"".join(map(str, reversed(inversions)))};

{clocks}
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  bit pattern [CHAINS][CYCLES];
  logic observed [CHAINS][CYCLES + 1];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int unknown [CHAINS];
  int first_mismatch [CHAINS];

  {top.name} dut (
    {joined}
  );

  // both clocks run in phase at the shift rate
{toggles}

  initial begin
    int unsigned state;
    int length;
    state = {seed & 0xffffffff} | 1;
    for (int k = 0; k < CHAINS; k++) begin
      for (int t = 0; t < CYCLES; t++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[k][t] = state[7];
      end
      first_mismatch[k] = -1;
      scan_in[k] = pattern[k][0];
    end

    // scan_in changes and scan_out is sampled on the falling edge, after t rising edges
    for (int t = 1; t <= CYCLES; t++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        length = LENGTHS[32*k +: 32];
        observed[k][t] = scan_out[k];
        if (length > 0 && t >= length) begin
          checked[k]++;
          if ($isunknown(scan_out[k]))
            unknown[k]++;
          else if (scan_out[k] != (pattern[k][t - length] ^ INVERTED[k])) begin
            mismatches[k]++;
            if (first_mismatch[k] < 0)
              first_mismatch[k] = t;
          end
        end
        if (t < CYCLES)
          scan_in[k] = pattern[k][t];
      end
    end

    for (int k = 0; k < CHAINS; k++) begin
      $display("SCAN chain %0d length %0d checked %0d mismatches %0d unknown %0d first %0d",
               k, LENGTHS[32*k +: 32], checked[k], mismatches[k], unknown[k], first_mismatch[k]);
      $write("SCAN input %0d ", k);
      for (int t = 0; t < CYCLES; t++)
        $write("%b", pattern[k][t]);
      $write("\\nSCAN output %0d ", k);
      for (int t = 1; t <= CYCLES; t++)
        $write("%b", observed[k][t]);
      $write("\\n");
    end
    $display("SCAN DONE");
    $finish;
  end
endmodule
""")


def measured_delay(pattern, observed):
    """Shift delay and polarity that explain the whole stream, if one does."""
    flipped = pattern.translate(str.maketrans("01", "10"))
    cycles = len(pattern)
    for delay in range(1, cycles - 31):
        tail = observed[delay - 1:]
        if tail == pattern[:len(tail)]:
            return delay, 0
        if tail == flipped[:len(tail)]:
            return delay, 1
    return None


def run(command, log, cwd, timeout):
    with open(log, "w") as output:
        try:
            return subprocess.run(command, cwd=cwd, stdout=output, stderr=subprocess.STDOUT,
                                  timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            output.write(f"\ntimed out after {timeout} s\n")
            return 124


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", help="gate-level netlists, the top's first")
    parser.add_argument("--top", required=True, help="module under test")
    parser.add_argument("--work", required=True, help="folder for the copy, testbench and build")
    parser.add_argument("--break", dest="broken", type=int, metavar="CHAIN",
                        help="simulate a copy with this chain cut at one flop")
    parser.add_argument("--break-mode", choices=("skip", "open"), default="skip",
                        help="the cut flop takes the previous flop's scan input, or none")
    parser.add_argument("--margin", type=int, default=128, help="bits shifted beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--resets-asserted", action="store_true", help="hold both resets low while shifting")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for the build and for the run")
    parser.add_argument("--simulator-command", metavar="COMMAND",
                        help="compile and run the testbench with this shell command instead of Verilator; "
                             "{files}, {top} and {seed} stand for the file list, the bench and the seed")
    parser.add_argument("--kit-flops", action="store_true",
                        help="keep the kit's own flop models, for a four-state simulator")
    arguments = parser.parse_args()

    started = time.time()
    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        print("FLOW_HOME is not set, so the cell models can't be found")
        return 1
    cells = [Path(flow_home) / "platforms/asap7/verilog/stdcell" / name for name in CELL_MODELS]
    macros = [REPOSITORY / name for name in MACRO_MODELS]
    missing = [str(p) for p in cells + macros + [Path(n) for n in arguments.netlists] if not p.is_file()]
    if missing:
        print("missing input: " + ", ".join(missing))
        return 1

    # trace
    try:
        modules, texts = read_netlists(arguments.netlists)
    except NetlistError as error:
        print(f"netlist not read: {error}")
        return 1
    if arguments.top not in modules:
        print(f"no module {arguments.top} in {', '.join(arguments.netlists)}")
        return 1
    top = modules[arguments.top]
    segments = {}
    failures = []
    cache = {}
    for chain in range(CHAIN_COUNT):
        try:
            segment = trace(modules, top, f"scan_in[{chain}]", cache)
            if segment.end != f"scan_out[{chain}]":
                raise TraceError(f"the chain ends at {segment.end}")
            if segment.flops == 0:
                raise TraceError("the chain holds no scan flop")
            segments[chain] = segment
        except (TraceError, NetlistError) as error:
            failures.append(chain)
            print(f"chain {chain}: not traced: {error}")
    traced = time.time()
    print(f"traced {len(segments)} of {CHAIN_COUNT} chains in {traced - started:.1f} s")
    if not segments:
        print("SCAN SHIFT FAIL: no chain traced, nothing simulated")
        return 1

    edit = None
    if arguments.broken is not None:
        if arguments.broken not in segments:
            print(f"chain {arguments.broken} was not traced, so it can't be broken")
            return 1
        try:
            path, span, replacement, flop = break_edit(segments[arguments.broken], texts, arguments.break_mode)
        except TraceError as error:
            print(f"chain {arguments.broken} can't be broken: {error}")
            return 1
        edit = (path, span, replacement)
        print(f"chain {arguments.broken} broken at {flop}: SI moved to '{replacement}'")

    # simulate
    copies = write_copies(modules, texts, work, edit, arguments.kit_flops)
    cycles = max([s.flops for s in segments.values()] + [0]) + arguments.margin
    bench = work / "scan_shift_bench.sv"
    try:
        write_bench(top, segments, cycles, arguments.seed, arguments.resets_asserted, bench)
    except NetlistError as error:
        print(f"no testbench: {error}")
        return 1
    sources = [str(p) for p in cells + macros + copies + [bench]]
    if arguments.simulator_command:
        files = work / "files.f"
        files.write_text("\n".join(sources) + "\n")
        command = arguments.simulator_command.format(files=files, top="scan_shift_bench", seed=arguments.seed)
        code = run(["sh", "-c", command], work / "run.log", work, arguments.timeout)
        built = traced
    else:
        code, built = verilate(sources, work, arguments, traced)
        if code is None:
            return 1
    finished = time.time()
    lines = (work / "run.log").read_text().splitlines()
    if code != 0 or "SCAN DONE" not in lines:
        print(f"simulation failed (exit {code}), see {work / 'run.log'}")
        return 1
    return report(lines, segments, failures, cycles, finished - built)


def verilate(sources, work, arguments, traced):
    threads = str(arguments.threads)
    build = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN",
             "--x-initial", "unique", "--x-assign", "unique", "-j", threads,
             "-MAKEFLAGS", "OPT_FAST=-O0 OPT_GLOBAL=-O0 OPT_SLOW=-O0",
             "--top-module", "scan_shift_bench", "--Mdir", str(work / "obj"), "-o", "bench"]
    code = run(build + sources, work / "build.log", work, arguments.timeout)
    built = time.time()
    if code != 0:
        errors = [line for line in (work / "build.log").read_text().splitlines() if "%Error" in line][:5]
        print(f"simulation not built (exit {code}), see {work / 'build.log'}")
        print("\n".join(errors))
        return None, built
    print(f"built in {built - traced:.0f} s")
    simulation = [str(work / "obj" / "bench"), "+verilator+rand+reset+2", f"+verilator+seed+{arguments.seed}"]
    return run(simulation, work / "run.log", work, arguments.timeout), built


def report(lines, segments, failures, cycles, seconds):
    results = {}
    streams = {}
    for line in lines:
        words = line.split()
        if line.startswith("SCAN chain "):
            fields = dict(zip(words[3::2], map(int, words[4::2])))
            results[int(words[2])] = fields
        elif line.startswith(("SCAN input ", "SCAN output ")):
            streams[words[1], int(words[2])] = words[3] if len(words) > 3 else ""
    print(f"simulated {cycles} shift cycles in {seconds:.1f} s")
    for chain in range(CHAIN_COUNT):
        result = results.get(chain)
        if result is None:
            print(f"chain {chain}: no result from the simulation")
            failures.append(chain)
            continue
        fit = measured_delay(streams.get(("input", chain), ""), streams.get(("output", chain), ""))
        seen = "none" if fit is None else f"{fit[0]}{'/inv' if fit[1] else ''}"
        segment = segments.get(chain)
        good = (segment is not None and result["checked"] > 0 and result["mismatches"] == 0
                and result["unknown"] == 0)
        if not good and chain not in failures:
            failures.append(chain)
        length = segment.flops if segment else "-"
        inversions = segment.inversions if segment else "-"
        verdict = "pass" if good else "FAIL"
        first = f", first at cycle {result['first']}" if result["first"] >= 0 else ""
        print(f"chain {chain}: length {length}, inversions {inversions}, checked {result['checked']}, "
              f"mismatches {result['mismatches']}, unknown {result['unknown']}, delay seen {seen}, "
              f"{verdict}{first}")
    if failures:
        print(f"SCAN SHIFT FAIL on chain {', '.join(map(str, sorted(set(failures))))}")
        return 1
    print("SCAN SHIFT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
