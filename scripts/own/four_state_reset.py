#!/usr/bin/env python3
"""Four-state run of the RTL: no control output is unknown after both resets and a tile start."""

import argparse
import os
import re
import sys

import configuration
from netlist import CheckError, run_check, verdict
from simulation import ROOT, mutate, rtl_files, simulate, write_list

NAME = "four-state reset"
TOP = "dnr_four_state_tb"
HARNESS = "tb/own/dnr_four_state_tb.sv"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", default=configuration.own_dir("four_state"))
    parser.add_argument("--cycles", type=int, default=3000)
    parser.add_argument("--tile", default="tests/cases/scene0.in.hex")
    parser.add_argument("--mutate", nargs=2, metavar=("SOURCE", "SED"), help="edit a copy of one RTL file first")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    def body():
        work = os.path.join(ROOT, args.work)
        files = rtl_files() + [HARNESS]
        if args.mutate:
            files = mutate(files, work, *args.mutate)
        file_list = write_list(os.path.join(work, "files.f"), files)
        status, output = simulate("rtl", file_list, TOP, os.path.join(work, "simulation.log"), args.timeout,
                                  plusargs=[f"+cycles={args.cycles}", f"+tile={args.tile}"])
        for line in output.splitlines():
            if "FOUR-STATE" in line:
                print(line.strip())
        summary = re.search(r"FOUR-STATE (\d+) cycles checked, (\d+) beats sent, (\d+) unknown samples", output)
        if not summary:
            raise CheckError("the run ended before its summary line (exit %d)" % status)
        cycles, beats, unknown = (int(value) for value in summary.groups())
        if cycles == 0:
            raise CheckError("no cycle was checked")
        ok = status == 0 and unknown == 0 and cycles >= args.cycles
        return verdict(NAME, ok, f"{unknown} unknown control output samples in {cycles} cycles after both resets "
                                 f"({beats} ingress beats from a tile start)")

    return run_check(NAME, body)


if __name__ == "__main__":
    sys.exit(main())
