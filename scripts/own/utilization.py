#!/usr/bin/env python3
"""Core area of the floorplan against the synthesized cell and macro area at the starting utilization."""

import argparse
import sys

from netlist import CheckError, leave_out_spares, read_def, read_lef, read_verilog, run_check, verdict

NAME = "starting utilization"


def core_box(design, masters):
    """Bounding box of the placement rows, which is how the layout database defines the core."""
    if not design.rows:
        raise CheckError(f"{design.source} has no ROW")
    boxes = []
    for name, site, x, y, count_x, count_y, step_x, step_y in design.rows:
        site_master = masters.get("SITE " + site)
        if site_master is None:
            raise CheckError(f"no LEF for site {site} of row {name}")
        width = count_x * step_x if count_x > 1 else site_master.width * design.dbu
        height = count_y * step_y if count_y > 1 else site_master.height * design.dbu
        boxes.append((x, y, x + width, y + height))
    box = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
    return tuple(value / design.dbu for value in box)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF", help="floorplan or placed DEF")
    parser.add_argument("--synth", required=True, help="synthesized netlist")
    parser.add_argument("--lef", nargs="+", help="cell and macro LEF files (default: the platform's)")
    parser.add_argument("--target-percent", type=float, default=54.0)
    parser.add_argument("--tolerance-percent", type=float, default=1.0)
    args = parser.parse_args()

    def body():
        masters = read_lef(args.lef)
        layout = read_def(args.def_file)
        netlist = read_verilog(args.synth)
        leave_out_spares(netlist, masters)

        cell_area = 0.0
        macro_area = 0.0
        cells = 0
        macros = 0
        for master_name in netlist.instances.values():
            master = masters.get(master_name)
            if master is None or master.area == 0:
                raise CheckError(f"no LEF size for {master_name}")
            if master.kind and master.kind.startswith("BLOCK"):
                macro_area += master.area
                macros += 1
            else:
                cell_area += master.area
                cells += 1
        placed_macros = sum(1 for name in layout.instances.values()
                            if (masters.get(name) and (masters[name].kind or "").startswith("BLOCK")))
        if placed_macros != macros:
            raise CheckError(f"{macros} macros in the synthesized netlist, {placed_macros} in the DEF")

        x0, y0, x1, y1 = core_box(layout, masters)
        core_area = (x1 - x0) * (y1 - y0)
        wanted = (cell_area + macro_area) / (args.target_percent / 100.0)
        deviation = 100.0 * (core_area / wanted - 1.0)
        print(f"synthesized: {cells} cells, {cell_area:.1f} um2; {macros} macros, {macro_area:.1f} um2")
        print(f"core from the rows of {args.def_file}: ({x0:.3f} {y0:.3f}) to ({x1:.3f} {y1:.3f}), "
              f"{x1 - x0:.3f} x {y1 - y0:.3f} um = {core_area:.1f} um2")
        print(f"core for {args.target_percent:g}%: {wanted:.1f} um2; utilization "
              f"{100.0 * (cell_area + macro_area) / core_area:.2f}%")
        return verdict(NAME, abs(deviation) <= args.tolerance_percent,
                       f"core area {deviation:+.2f}% from (cells + macros) / {args.target_percent / 100:.2f}, "
                       f"limit {args.tolerance_percent:g}%")

    return run_check(NAME, body)


if __name__ == "__main__":
    sys.exit(main())
