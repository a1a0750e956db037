#!/usr/bin/env python3
"""Routing demand map of the global route: guides per gcell against the tracks of the
horizontal and the vertical layers, macros outlined, overflowed gcell edges marked."""

import argparse
import os
import re
import subprocess
import sys

import numpy

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tools"))
import router_log  # noqa: E402

# tracks a gcell offers on each signal layer after the flow's adjustments
PITCH_UM = {"M2": 0.039, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
ADJUSTMENT = {"M2": 0.25, "M3": 0.10, "M4": 0.10, "M5": 0.10, "M6": 0.10, "M7": 0.10}
HORIZONTAL = ("M2", "M4", "M6")
VERTICAL = ("M3", "M5", "M7")


def read_def(path):
    die = None
    macros = []
    units = None
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[2], numbers[3]
            match = re.match(r"\s*- (\S+) (fakeram\S*) \+ (?:FIXED|PLACED) \( (\d+) (\d+) \) (\S+)", line)
            if match:
                macros.append((match.group(2), int(match.group(3)), int(match.group(4))))
    if die is None or units is None:
        sys.exit(f"FAIL congestion map: no DIEAREA or UNITS in {path}")
    return units, die, macros


def macro_sizes(lefs, units):
    sizes = {}
    name = None
    for path in lefs:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:1] == ["SIZE"] and name:
                    sizes[name] = (round(float(words[1]) * units), round(float(words[3]) * units))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("guides", help="route guides of the global route")
    parser.add_argument("def_file", help="DEF of the same stage")
    parser.add_argument("--congestion", required=True,
                        help="the router's congestion report of the last route, written only with overflow")
    parser.add_argument("--log", required=True, help="log of the global route stage")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of the macros")
    parser.add_argument("--gcell", type=float, default=0.57, help="gcell in um")
    parser.add_argument("--scale", type=int, default=2, help="pixels a gcell")
    parser.add_argument("--out", required=True, help="PNG to write")
    args = parser.parse_args()

    units, die, macros = read_def(args.def_file)
    gcell = round(args.gcell * units)
    columns = -(-die[0] // gcell)
    rows = -(-die[1] // gcell)
    demand = {layer: numpy.zeros((rows, columns)) for layer in PITCH_UM}

    guides = 0
    with open(args.guides) as guide_file:
        for line in guide_file:
            words = line.split()
            if len(words) != 5 or words[4] not in demand:
                continue
            x0, y0, x1, y1 = (int(value) for value in words[:4])
            # a guide of one gcell on a layer is a via landing, not a track
            if x1 - x0 <= gcell and y1 - y0 <= gcell:
                continue
            demand[words[4]][y0 // gcell:-(-y1 // gcell), x0 // gcell:-(-x1 // gcell)] += 1
            guides += 1
    if not guides:
        sys.exit(f"FAIL congestion map: no guides read from {args.guides}")

    ratio = {}
    for name, layers in (("horizontal", HORIZONTAL), ("vertical", VERTICAL)):
        capacity = sum(args.gcell / PITCH_UM[layer] * (1 - ADJUSTMENT[layer]) for layer in layers)
        ratio[name] = sum(demand[layer] for layer in layers) / capacity
    load = numpy.maximum(ratio["horizontal"], ratio["vertical"])

    # The router writes its report only when edges stay over capacity, and says so in the log.
    with open(args.log) as log:
        text = log.read()
    if "Final congestion report" not in text:
        sys.exit(f"FAIL congestion map: no final congestion report in {args.log}")
    last_route = text.rsplit("global_route -end_incremental", 1)[-1]
    over = [match.group(1) for match in router_log.OVER_CAPACITY.finditer(last_route)]
    overflow = []
    if os.path.exists(args.congestion):
        with open(args.congestion) as report:
            for line in report:
                match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
                if match:
                    overflow.append(tuple(float(value) for value in match.groups()))
    if len(overflow) != (int(over[-1]) if over else 0):
        sys.exit(f"FAIL congestion map: the log gives {over[-1] if over else 0} edges over capacity, "
                 f"the report {len(overflow)}")

    # colours: black to blue to yellow to red as the demand goes from 0 to 100% of the tracks
    stops = numpy.array([[0, 0, 0], [20, 40, 160], [230, 200, 40], [230, 30, 30]], dtype=float)
    level = numpy.clip(load, 0, 1) * (len(stops) - 1)
    low = numpy.floor(level).astype(int).clip(0, len(stops) - 2)
    weight = (level - low)[..., None]
    image = stops[low] * (1 - weight) + stops[low + 1] * weight

    sizes = macro_sizes(args.lef, units)
    for master, x, y in macros:
        width, height = sizes[master]
        left, right = x // gcell, (x + width) // gcell
        bottom, top = y // gcell, (y + height) // gcell
        image[bottom:top + 1, [left, right]] = (200, 200, 200)
        image[[bottom, top], left:right + 1] = (200, 200, 200)
    for x0, y0, x1, y1 in overflow:
        column, row = int(x0 * units) // gcell, int(y0 * units) // gcell
        image[max(row - 3, 0):row + 4, max(column - 3, 0):column + 4] = (255, 255, 255)
        image[row, column] = (255, 0, 255)

    image = numpy.repeat(numpy.repeat(image[::-1], args.scale, axis=0), args.scale, axis=1).astype(numpy.uint8)
    ppm = args.out + ".ppm"
    with open(ppm, "wb") as out:
        out.write(f"P6 {image.shape[1]} {image.shape[0]} 255\n".encode())
        out.write(image.tobytes())
    subprocess.run(["convert", ppm, "-colors", "64", "PNG8:" + args.out], check=True)
    hot = numpy.argwhere(load > 0.9)
    print(f"{guides} guides, peak demand {100 * load.max():.0f}% of the adjusted tracks, "
          f"{len(hot)} gcells above 90%, {len(overflow)} overflowed edges marked; wrote {args.out}")


if __name__ == "__main__":
    main()
