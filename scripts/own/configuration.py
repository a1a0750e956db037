#!/usr/bin/env python3
"""The configuration under check (CONFIG: dnr_tile or dnr_tile4), its design file and build folders."""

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


def design():
    path = os.path.join(ROOT, "designs", f"{CONFIG}.json")
    if not os.path.isfile(path):
        raise CheckError(f"no configuration {CONFIG} (missing {os.path.relpath(path, ROOT)})")
    with open(path) as design_file:
        return json.load(design_file)


def defines():
    """The design's and the bench's defines, which every simulation of this configuration gets."""
    description = design()
    merged = []
    for define in (description.get("defines") or []) + (description.get("bench", {}).get("defines") or []):
        if define not in merged:
            merged.append(define)
    return merged


def lanes():
    """LANES as the package elaborates with this configuration's defines."""
    for define in defines():
        name, _, value = define.partition("=")
        if name == "DNR_LANES":
            return int(value)
    match = re.search(r"^\s*localparam int LANES = (\d+);", open(os.path.join(ROOT, PACKAGE)).read(), re.M)
    if not match:
        raise CheckError(f"no default LANES in {PACKAGE}")
    return int(match.group(1))


def build_home():
    """The released block builds under build/, a derivative under build/CONFIG/."""
    return "build" if CONFIG == "dnr_tile" else os.path.join("build", CONFIG)


def own_dir(*parts):
    return os.path.join(build_home(), "own", *parts)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--shell", action="store_true", help="print the folders and defines as shell assignments")
    args = parser.parse_args()
    try:
        settings = {"home": build_home(), "out": own_dir(), "defines": " ".join(defines()), "lanes": str(lanes())}
    except CheckError as error:
        print(f"configuration {CONFIG}: {error}", file=sys.stderr)
        return 2
    for name, value in settings.items():
        print(f"{name}={shlex.quote(value)}" if args.shell else f"{name:8} {value}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
