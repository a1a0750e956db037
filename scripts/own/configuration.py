#!/usr/bin/env python3
"""The configuration under check (CONFIG), its design file and build folders."""

import argparse
import json
import os
import re
import shlex
import sys

from netlist import CheckError

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
CONFIG = os.environ.get("CONFIG") or "dnr_tile"
PACKAGE = "rtl/dnr_pkg.sv"
BENCH = "tb/dnr_tile_tb.sv"

HOMES = {
    "dnr_tile": "build",
    "dnr_tile4": "build/dnr_tile4",
    "dnr_tile_eco": "build/eco",
    "dnr_tile4_eco": "build/dnr_tile4/eco",
    "dnr_tile4_metal": "build/dnr_tile4/metal",
}

# An ECO keeps the chains, clock budget and bad inputs of the layout that it changes.
BASES = {"dnr_tile_eco": "dnr_tile", "dnr_tile4_eco": "dnr_tile4", "dnr_tile4_metal": "dnr_tile4"}


def design():
    path = os.path.join(ROOT, "designs", f"{CONFIG}.json")
    if not os.path.isfile(path):
        raise CheckError(f"no configuration {CONFIG} (missing {os.path.relpath(path, ROOT)})")
    with open(path) as design_file:
        return json.load(design_file)


def base():
    """The configuration whose constants this one takes: itself, or the released layout of an ECO."""
    return BASES.get(CONFIG, CONFIG)


def is_eco():
    return CONFIG in BASES


def defines():
    """The design's and the bench's defines, which every simulation of this configuration gets."""
    description = design()
    merged = []
    for define in (description.get("defines") or []) + (description.get("bench", {}).get("defines") or []):
        if define not in merged:
            merged.append(define)
    return merged


def design_file(name, default):
    """The design's own copy of a source by its file name, else the default."""
    for path in design()["files"]:
        if os.path.basename(path) == name:
            return path
    return default


def package():
    return design_file(os.path.basename(PACKAGE), PACKAGE)


def bench_files():
    """The bench as the design lists it."""
    return design().get("bench", {}).get("files") or [BENCH]


def lanes():
    """LANES as the package elaborates with this configuration's defines."""
    for define in defines():
        name, _, value = define.partition("=")
        if name == "DNR_LANES":
            return int(value)
    path = package()
    if not os.path.isfile(os.path.join(ROOT, path)):
        raise CheckError(f"missing file {path}")
    match = re.search(r"^\s*localparam int LANES = (\d+);", open(os.path.join(ROOT, path)).read(), re.M)
    if not match:
        raise CheckError(f"no default LANES in {path}")
    return int(match.group(1))


def build_home():
    """build/ for the released block, build/CONFIG/ for a derivative, the ECOs' own folders."""
    return HOMES.get(CONFIG) or os.path.join("build", CONFIG)


def own_dir(*parts):
    return os.path.join(build_home(), "own", *parts)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--shell", action="store_true", help="print the folders and defines as shell assignments")
    args = parser.parse_args()
    try:
        settings = {"home": build_home(), "out": own_dir(), "base": base(), "eco": "1" if is_eco() else "",
                    "rtl": os.path.dirname(package()), "defines": " ".join(defines()), "lanes": str(lanes())}
    except CheckError as error:
        print(f"configuration {CONFIG}: {error}", file=sys.stderr)
        return 2
    for name, value in settings.items():
        print(f"{name}={shlex.quote(value)}" if args.shell else f"{name:8} {value}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
