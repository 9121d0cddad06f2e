#!/usr/bin/env python3
"""Copy a flat gate netlist from standard input, with the named output ports of its top turned into wires."""
import re
import sys


def main():
    names = sys.argv[1:]
    if not names:
        sys.exit("usage: remove_outputs.py PORT.. < NETLIST > COPY")
    text = sys.stdin.read()
    removed = set()
    for name in names:
        declaration = re.compile(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?){re.escape(name)}\s*;", re.M)
        wire = re.compile(rf"^\s*wire\s+(?:\[[^\]]*\]\s*)?{re.escape(name)}\s*;", re.M)
        text, count = declaration.subn("" if wire.search(text) else rf"\1wire\2{name};", text)
        header = re.compile(rf"(module\s+\w+\s*\()([^;]*?)\)\s*;", re.S)
        match = header.search(text)
        if not count or not match:
            continue
        ports = [port.strip() for port in match.group(2).split(",")]
        kept = [port for port in ports if port != name]
        if len(kept) == len(ports):
            continue
        text = text[:match.start(2)] + ", ".join(kept) + text[match.end(2):]
        removed.add(name)
    missing = [name for name in names if name not in removed]
    if missing:
        sys.exit(f"remove_outputs.py: no output port {' '.join(missing)} in the netlist's first module")
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
