#!/usr/bin/env python3
"""Operand isolation in the RTL: lane multiplier input registers hold while their tap is invalid."""

import argparse
import os
import re
import sys

import configuration
from netlist import CheckError, run_check, verdict
from simulation import ROOT, mutate, rtl_files, simulate, write_list

NAME = "operand isolation"
MONITOR = "tb/own/dnr_isolation_monitor.sv"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", default=configuration.own_dir("isolation"))
    parser.add_argument("--test", default="review", help="bench run with the frame_corner tile")
    parser.add_argument("--seed", default="6")
    parser.add_argument("--mutate", nargs=2, metavar=("SOURCE", "SED"), help="edit a copy of one RTL file first")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    def body():
        work = os.path.join(ROOT, args.work)
        lanes = configuration.lanes()
        files = rtl_files() + configuration.bench_files() + [MONITOR]
        if args.mutate:
            files = mutate(files, work, *args.mutate)
        file_list = write_list(os.path.join(work, "files.f"), files)
        status, output = simulate("rtl", file_list, "dnr_tile_tb", os.path.join(work, "simulation.log"),
                                  args.timeout, plusargs=[f"+test={args.test}", f"+seed={args.seed}"])
        if "BENCH PASS" not in output:
            raise CheckError(f"the bench run {args.test} did not pass (exit {status})")
        banner = re.search(r"dnr_tile_tb: test .*, (\d+) lanes", output)
        if not banner or int(banner.group(1)) != lanes:
            raise CheckError(f"the bench ran with {banner.group(1) if banner else 'no stated'} lanes, "
                             f"{configuration.CONFIG} has {lanes}")
        monitors = re.findall(r"ISOLATION (\S+): (\d+) valid taps, (\d+) invalid taps, (\d+) operand changes, "
                              r"(\d+) behind invalid taps", output)
        if len(monitors) != lanes:
            raise CheckError(f"{len(monitors)} of {lanes} lanes reported; the monitor is not bound in every lane")
        for line in output.splitlines():
            if line.startswith("ISOLATION"):
                print(line)
        for monitor in monitors:
            if int(monitor[2]) == 0 or int(monitor[3]) == 0:
                raise CheckError(f"{monitor[0]} saw {monitor[2]} invalid taps and {monitor[3]} operand changes, "
                                 "so it shows nothing")
        invalid = sum(int(monitor[2]) for monitor in monitors)
        violations = sum(int(monitor[4]) for monitor in monitors)
        return verdict(NAME, status == 0 and violations == 0,
                       f"{violations} operand register changes behind {invalid} invalid taps in {len(monitors)} lanes "
                       f"(bench run {args.test}, frame_corner among its tiles)")

    return run_check(NAME, body)


if __name__ == "__main__":
    sys.exit(main())
