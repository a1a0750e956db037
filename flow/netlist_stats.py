#!/usr/bin/env python3
"""Cell count and area of a flat netlist, by top-level unit instance."""

import argparse
import json
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}


def read_sizes(lef_paths):
    sizes = {}
    classes = {}
    for path in lef_paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "CLASS":
                    classes[macro] = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = float(words[1]) * float(words[3])
                elif macro and words[0] == "END" and words[1:] == [macro]:
                    macro = None
    return sizes, classes


def read_instances(netlist_path):
    instances = []
    with open(netlist_path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                instances.append((match.group(1), match.group(2).lstrip("\\")))
    return instances


def unit_of(name):
    return name.split(".")[0] if "." in name else "(top)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    sizes, classes = read_sizes(args.lef)
    units = {}
    totals = {"cells": 0, "cell_area_um2": 0.0, "registers": 0, "macros": 0, "macro_area_um2": 0.0}
    missing = set()
    for master, name in read_instances(args.netlist):
        if master not in sizes:
            missing.add(master)
            continue
        area = sizes[master]
        if classes.get(master) == "BLOCK":
            totals["macros"] += 1
            totals["macro_area_um2"] += area
            continue
        unit = units.setdefault(unit_of(name), {"cells": 0, "area_um2": 0.0, "registers": 0})
        unit["cells"] += 1
        unit["area_um2"] += area
        totals["cells"] += 1
        totals["cell_area_um2"] += area
        if master.startswith(("DFF", "SDF")):
            unit["registers"] += 1
            totals["registers"] += 1
    if missing:
        sys.exit(f"no LEF size for: {' '.join(sorted(missing))}")

    with open(args.json, "w") as out:
        json.dump({"totals": totals, "units": units}, out, indent=2, sort_keys=True)

    print(f"{'unit':24} {'cells':>8} {'registers':>10} {'area um2':>10}")
    for unit, figures in sorted(units.items(), key=lambda item: -item[1]["cells"]):
        print(f"{unit:24} {figures['cells']:8d} {figures['registers']:10d} {figures['area_um2']:10.1f}")
    print(f"{'total':24} {totals['cells']:8d} {totals['registers']:10d} {totals['cell_area_um2']:10.1f}")
    print(f"macros: {totals['macros']}, {totals['macro_area_um2']:.1f} um2")


if __name__ == "__main__":
    main()
