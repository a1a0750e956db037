#!/usr/bin/env python3
"""Judge the link and annotation report of the netlist and SPEF views (netlist_check.tcl)."""

import argparse
import re
import sys

# messages that a clean link of this netlist gives
EXPECTED = {"ODB-0227", "ODB-0394", "ORD-2011", "LPN-0001"}


def physical_only(lef_paths):
    """Masters whose LEF pins are all supplies."""
    masters = {}
    for path in lef_paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
                masters[macro] = True
            elif macro and words[:1] == ["PIN"]:
                pin = words[1]
                signal = True
            elif macro and pin and words[:1] == ["USE"]:
                signal = words[1] not in ("POWER", "GROUND")
            elif macro and pin and words[:2] == ["END", pin]:
                if signal:
                    masters[macro] = False
                pin = None
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="the kit's cell and macro LEF files")
    args = parser.parse_args()

    name = f"netlist and SPEF {args.corner}"
    try:
        lines = open(args.report).read().splitlines()
    except OSError as error:
        print(f"FAIL {name}: {error}")
        return 1
    masters = physical_only(args.lef)

    problems = []
    linked = None
    counts = {}
    unannotated = []
    without_liberty = []
    for line in lines:
        message = re.match(r"\[(WARNING|ERROR) (\S+)\] (.*)", line)
        if message:
            if message.group(2) == "ORD-2011":
                master = re.search(r"LEF master (\S+) has no liberty cell", line)
                without_liberty.append(master.group(1) if master else line)
            elif message.group(1) == "ERROR" or message.group(2) not in EXPECTED:
                problems.append(line)
            continue
        if line.startswith("Error"):
            problems.append(line)
        elif line.startswith("LINK "):
            words = line.split()
            linked = (words[1] == "1", int(words[3]))
        elif line.startswith("ANNOTATION "):
            kind, count = line[len("ANNOTATION "):].rsplit(" ", 1)
            counts[kind] = int(count)
        elif line.startswith("UNANNOTATED "):
            words = line.split()
            unannotated.append((words[1], int(words[5])))

    if linked is None or not linked[0]:
        problems.append("the netlist did not link")
    functional = [master for master in without_liberty if not masters.get(master, False)]
    if functional:
        problems.append(f"cells with signal pins but no Liberty view: {' '.join(sorted(set(functional))[:6])}")
    if set(counts) != {"unannotated", "partially unannotated"}:
        problems.append("no annotation counts in the report")
    elif counts["partially unannotated"]:
        problems.append(f"{counts['partially unannotated']} drivers partly annotated")
    if counts.get("unannotated", 0) != len(unannotated):
        problems.append(f"{counts.get('unannotated')} unannotated drivers reported, {len(unannotated)} listed")
    loaded = [pin for pin, loads in unannotated if loads]
    if loaded:
        problems.append(f"{len(loaded)} drivers with loads but no parasitics: {' '.join(loaded[:6])}")

    print(f"link: {'linked' if linked and linked[0] else 'not linked'}, {linked[1] if linked else 0} cells, "
          f"{len(set(without_liberty))} physical-only masters without Liberty (fill and decap)")
    print(f"annotation: {counts.get('unannotated', '?')} drivers without parasitics, all without loads"
          if not loaded else f"annotation: {len(loaded)} loaded drivers without parasitics")
    for problem in problems[:10]:
        print(f"  {problem}")
    if problems:
        print(f"FAIL {name}: {len(problems)} problems")
        return 1
    print(f"PASS {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
