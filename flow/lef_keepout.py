#!/usr/bin/env python3
"""Open the monitor's keep-out in the block's abstract LEF.

The abstract obstructs the whole outline on every layer that the block uses, so the partition could
not place its monitor in the south-east corner. The corner is taken from the final DEF's obstructions
and cut out of M1 to M5 and the implant layers, where the block has no shape.
"""

import argparse
import re
import sys

KEEPOUT_LAYERS = ["M1", "M2", "M3", "M4", "M5"]
IMPLANT_LAYERS = ["LVTN", "LVTP", "RVTN", "RVTP", "SLVTN", "SLVTP"]
OPEN_LAYERS = IMPLANT_LAYERS + KEEPOUT_LAYERS


def keepout_from_def(path):
    """The south-east obstruction box, in microns, that the DEF holds on each keep-out layer."""
    text = open(path).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"\nBLOCKAGES \d+ ;(.*?)\nEND BLOCKAGES", text, re.S)
    boxes = {}
    if section:
        for layer, *box in re.findall(r"- LAYER (\w+)[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                      section.group(1)):
            box = [int(value) for value in box]
            if layer in KEEPOUT_LAYERS and box[2] == die[2] and box[1] == die[1]:
                boxes.setdefault(layer, []).append(box)
    missing = [layer for layer in KEEPOUT_LAYERS if layer not in boxes]
    if missing:
        sys.exit(f"ERROR: the DEF has no south-east obstruction on {' '.join(missing)}")
    corners = {tuple(box) for layer in KEEPOUT_LAYERS for box in boxes[layer]}
    if len(corners) != 1:
        sys.exit(f"ERROR: the keep-out layers' obstructions differ: {sorted(corners)}")
    return [value / dbu for value in corners.pop()]


def subtract(box, hole):
    """Box minus hole, as up to four boxes."""
    x0, y0, x1, y1 = box
    hx0, hy0, hx1, hy1 = max(x0, hole[0]), max(y0, hole[1]), min(x1, hole[2]), min(y1, hole[3])
    if hx0 >= hx1 or hy0 >= hy1:
        return [box]
    parts = [(x0, y0, hx0, y1), (hx1, y0, x1, y1), (hx0, y0, hx1, hy0), (hx0, hy1, hx1, y1)]
    return [part for part in parts if part[2] > part[0] and part[3] > part[1]]


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("lef", help="abstract LEF written by the layout tool")
    parser.add_argument("out", help="LEF with the keep-out opened")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the block")
    args = parser.parse_args()

    hole = keepout_from_def(args.def_file)
    lines = open(args.lef).read().split("\n")
    out = []
    in_obs = False
    layer = None
    opened = set()
    for line in lines:
        words = line.replace(";", " ").split()
        if words[:1] == ["OBS"]:
            in_obs = True
        elif words == ["END"] and in_obs:
            in_obs = False
        elif in_obs and words[:1] == ["LAYER"]:
            layer = words[1]
        elif in_obs and words[:1] == ["RECT"] and layer in OPEN_LAYERS:
            if len(words) != 5:
                sys.exit(f"ERROR: unparsed obstruction line: {line.strip()}")
            box = tuple(float(value) for value in words[1:])
            indent = line[:len(line) - len(line.lstrip())]
            for part in subtract(box, hole):
                out.append(f"{indent}RECT  {part[0]:g} {part[1]:g} {part[2]:g} {part[3]:g} ;")
            opened.add(layer)
            continue
        out.append(line)
    missing = [name for name in OPEN_LAYERS if name not in opened]
    if missing:
        sys.exit(f"ERROR: the LEF has no obstruction on {' '.join(missing)}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    print(f"keep-out ({hole[0]:g} {hole[1]:g}) to ({hole[2]:g} {hole[3]:g}) um opened on {' '.join(OPEN_LAYERS)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
