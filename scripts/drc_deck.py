#!/usr/bin/env python3
"""Runs the kit's DRC deck on every window of a GDS, for the upper layers or for every layer.

The sign-off command checks a fifth of a die's 10 um windows. Here the whole die is checked. With
--layers upper only the rules of the layers from V3 to V9 run, where the top draws its own grid and
wires; with --layers all every rule of the deck runs but the off-grid ones, which the deck itself leaves
off. The deck is read from the kit and cut down at run time, and no copy of it is kept. The run fails
when a rule of --zero has a marker, or when the deck's report cannot be read.
"""
import argparse
import collections
import html
import os
import re
import subprocess
import sys


UPPER = {"V3", "M4", "M5", "V4", "V5", "M6", "M7", "V6", "V7", "M8", "M9", "V8", "V9"}
LOWER = {"WELL", "FIN", "GATE", "GCUT", "NSELECT/PSELECT", "SDT", "LISD", "LIG", "V0", "M1",
         "M2", "M3", "V1", "V2"}


def write_deck(kit_deck, path, threads, layers, skipped=()):
    text = open(kit_deck).read()
    if "<text>" in text:
        text = html.unescape(text[text.index("<text>") + len("<text>"):text.index("</text>")])
    lines = []
    skip = False
    sections = set()
    found = set()
    for line in text.split("\n"):
        if line.startswith("###   WELL") and layers == "upper":
            skip = True
        if line.startswith("###   V3"):
            skip = False
        if line.startswith("if OFFGRID"):
            skip = True
        if line.startswith("threads("):
            line = f"threads({threads})"
        if line.startswith("###   ") and not skip:
            sections.add(line.split()[1])
        left_out = [rule for rule in skipped if f'.output("{rule}"' in line]
        for rule in left_out:
            found.add(rule)
        if not skip and not left_out:
            lines.append(line)
    wanted = UPPER | (LOWER if layers == "all" else set())
    if not wanted <= sections:
        sys.exit(f"{kit_deck}: sections {sorted(wanted - sections)} not found")
    if set(skipped) - found:
        sys.exit(f"{kit_deck}: rules {sorted(set(skipped) - found)} to leave out not found")
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--deck", required=True, help="the kit's KLayout deck")
    parser.add_argument("--out", required=True, help="folder for the deck, its log and the summary")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--layers", choices=["upper", "all"], default="upper")
    parser.add_argument("--leave-out", action="append", default=[],
                        help="a rule whose lines are left out of the deck; the summary names it")
    parser.add_argument("--zero", action="append", default=[], help="a rule that must have no marker")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    deck = os.path.join(args.out, f"{args.layers}_layers.drc")
    report = os.path.join(args.out, "markers.lyrdb")
    log = os.path.join(args.out, "deck.log")
    write_deck(args.deck, deck, args.threads, args.layers, args.leave_out)
    if os.path.exists(report):
        os.remove(report)
    with open(log, "w") as output:
        status = subprocess.call(["klayout", "-b", "-r", deck, "-rd", f"in_gds={os.path.abspath(args.gds)}",
                                  "-rd", f"report_file={os.path.abspath(report)}"], stdout=output, stderr=output)
    if status != 0 or not os.path.exists(report):
        sys.exit(f"the deck did not finish (status {status}), see {log}")

    text = open(report).read()
    rules = re.findall(r"<category>\s*<name>'?([^<']+)'?</name>", text)
    if len(rules) < 50:
        sys.exit(f"{report}: only {len(rules)} rules in the report")
    counts = collections.Counter({rule: 0 for rule in rules})
    places = {}
    for item in re.findall(r"<item>(.*?)</item>", text, re.S):
        match = re.search(r"<category>'?([^<']+)'?</category>", item)
        if not match:
            sys.exit(f"{report}: unparsed marker")
        rule = match.group(1)
        counts[rule] += 1
        value = re.search(r"<value>(.*?)</value>", item, re.S)
        places.setdefault(rule, value.group(1)[:60] if value else "")

    lines = [f"rules {len(rules)} markers {sum(counts.values())}"]
    lines += [f"left out {rule}" for rule in args.leave_out]
    lines += [f"rule {rule} {count}" + (f" at {places[rule]}" if count else "") for rule, count in sorted(counts.items())]
    failed = []
    for rule in args.zero:
        if rule not in counts:
            failed.append(f"{rule}: not a rule of the deck")
        elif counts[rule]:
            failed.append(f"{rule}: {counts[rule]} markers, first at {places[rule]}")
    lines += [f"FAIL {line}" for line in failed] or [f"PASS {len(args.zero)} rules without a marker"]
    with open(os.path.join(args.out, "summary.txt"), "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if not line.startswith("rule ") or not line.endswith(" 0")))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
