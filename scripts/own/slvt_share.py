#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of a placed or final design."""

import argparse
import collections
import sys

from netlist import PHYSICAL_KINDS, CheckError, leave_out_spares, read_design, read_lef, run_check, verdict, vt_of

NAME = "SLVT share"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="final netlist (.v) or placed DEF")
    parser.add_argument("--lef", nargs="+", help="cell and macro LEF files (default: the platform's)")
    parser.add_argument("--max-percent", type=float, default=28.0)
    args = parser.parse_args()

    def body():
        masters = read_lef(args.lef)
        design = read_design(args.design)
        leave_out_spares(design, masters)
        counted = collections.Counter()
        left_out = collections.Counter()
        for master_name in design.instances.values():
            master = masters.get(master_name)
            if master is None:
                raise CheckError(f"no LEF for {master_name}")
            if master.kind and master.kind.startswith("BLOCK"):
                left_out["macros"] += 1
            elif master.kind in PHYSICAL_KINDS:
                left_out[master_name.split("_")[0]] += 1
            else:
                vt = vt_of(master_name)
                if vt is None:
                    raise CheckError(f"{master_name} names no threshold voltage")
                counted[vt] += 1

        cells = sum(counted.values())
        if cells == 0:
            raise CheckError(f"{args.design} holds no standard cell")
        print(f"{args.design}: {cells} standard cells counted (logic, flops, clock gates, buffers, ties)")
        for vt, label in (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT")):
            print(f"  {label:5} {counted[vt]:7d}  {100.0 * counted[vt] / cells:6.2f}%")
        print("left out: " + (", ".join(f"{count} {kind}" for kind, count in sorted(left_out.items())) or "nothing"))
        share = 100.0 * counted["SL"] / cells
        return verdict(NAME, share <= args.max_percent,
                       f"{share:.2f}% ({counted['SL']} of {cells} cells), limit at most {args.max_percent:g}%")

    return run_check(NAME, body)


if __name__ == "__main__":
    sys.exit(main())
