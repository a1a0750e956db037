#!/usr/bin/env python3
"""Die and core outline of dnr_tile from the synthesized cell area."""

import argparse
import json
import math

UTILIZATION = 0.54
ASPECT = 2.0
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
# The die is 2:1 like the core, so the x margins are twice the y margins.
MARGIN_Y = 8 * ROW_HEIGHT
MARGIN_X = 2 * MARGIN_Y


def snap(value, step):
    return round(value / step) * step


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stats", help="JSON of netlist_stats.py")
    parser.add_argument("--out", required=True, help="make include to write")
    args = parser.parse_args()

    with open(args.stats) as stats_file:
        totals = json.load(stats_file)["totals"]
    cell_area = totals["cell_area_um2"]
    macro_area = totals["macro_area_um2"]

    # The core is a 2:1 rectangle that holds cells and macros at the starting utilization.
    core_area = (cell_area + macro_area) / UTILIZATION
    height = snap(math.sqrt(core_area / ASPECT), ROW_HEIGHT)
    width = snap(ASPECT * height, SITE_WIDTH)

    core = (MARGIN_X, MARGIN_Y, MARGIN_X + width, MARGIN_Y + height)
    die = (0.0, 0.0, width + 2 * MARGIN_X, height + 2 * MARGIN_Y)
    utilization = (cell_area + macro_area) / (width * height)

    with open(args.out, "w") as out:
        out.write(f"# {cell_area:.1f} um2 of cells and {macro_area:.1f} um2 of macros "
                  f"fill {100 * utilization:.2f}% of the core\n")
        out.write("export DIE_AREA = " + " ".join(f"{value:.3f}" for value in die) + "\n")
        out.write("export CORE_AREA = " + " ".join(f"{value:.3f}" for value in core) + "\n")
        out.write(f"export FLOORPLAN_CELL_AREA = {cell_area:.3f}\n")
        out.write(f"export FLOORPLAN_MACRO_AREA = {macro_area:.3f}\n")
    print(f"core {width:.3f} x {height:.3f} um, utilization {100 * utilization:.2f}%")


if __name__ == "__main__":
    main()
