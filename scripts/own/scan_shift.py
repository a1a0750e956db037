#!/usr/bin/env python3
"""Scan shift simulation through every chain of the stitched netlist."""

import argparse
import os
import re
import sys

import configuration
from netlist import (PLATFORM_DIR, SCAN_FLOP, CheckError, drop_physical_cells, leave_out_spares, read_design,
                     read_lef, run_check, scan_chain, verdict, write_verilog)
from simulation import MACRO_MODELS, ROOT, cell_models, simulate, write_list

NAME = "scan shift"
TOP = "dnr_scan_tb"
HARNESS = "tb/own/dnr_scan_tb.sv"
CHAINS = 16


def read_cut(path):
    """Chain and flop position (from 1 at scan_in) whose scan input a bad copy ties low."""
    if not os.path.isfile(path):
        raise CheckError(f"missing file {path}")
    for line in open(path):
        words = line.split("#")[0].split()
        if words:
            return int(words[0]), int(words[1])
    raise CheckError(f"{path} names no chain")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="stitched netlist (.v) or placed DEF")
    parser.add_argument("--lef", nargs="+", help="cell and macro LEF files (default: the platform's)")
    parser.add_argument("--work", default=configuration.own_dir("scan"))
    parser.add_argument("--cut", metavar="FILE", help="tie low the scan input that FILE names, in a copy")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    def body():
        work = os.path.join(ROOT, args.work)
        os.makedirs(work, exist_ok=True)
        masters = read_lef(args.lef)
        design = read_design(args.design)
        leave_out_spares(design, masters)

        # chains as stitched
        chains = [scan_chain(design, masters, chain) for chain in range(CHAINS)]
        on_chains = sum(len(flops) for flops, _ in chains)
        scan_flops = sum(1 for master in design.instances.values() if SCAN_FLOP.match(master))
        print(f"{args.design}: {scan_flops} scan flops, {on_chains} on the {CHAINS} chains")
        print("lengths: " + " ".join(str(len(flops)) for flops, _ in chains))

        # A flop off the chains can't be loaded or observed, so the shift is not run.
        stitched = {flop for flops, _ in chains for flop in flops}
        off_chains = sorted(instance for instance, master in design.instances.items()
                            if SCAN_FLOP.match(master) and instance not in stitched)
        if off_chains:
            return verdict(NAME, False, f"{len(off_chains)} scan flops on no chain ("
                           + ", ".join(off_chains[:5]) + (", ..." if len(off_chains) > 5 else "") + ")")

        reconnect = {}
        if args.cut:
            chain, position = read_cut(args.cut)
            flops = chains[chain][0]
            if not 1 <= position <= len(flops):
                raise CheckError(f"chain {chain} has no flop {position}")
            reconnect[(flops[position - 1], "SI")] = "1'b0"
            print(f"copy with the scan input of {flops[position - 1]} (chain {chain}, flop {position}) tied low")

        # netlist copy without the physical-only cells, and the cell models
        drop_physical_cells(design, masters)
        netlist = os.path.join(work, "dnr_tile.v")
        write_verilog(design, netlist, "dnr_tile", masters, reconnect)
        models = cell_models(os.path.join(ROOT, configuration.own_dir("cells")), PLATFORM_DIR)
        file_list = write_list(os.path.join(work, "files.f"), models + MACRO_MODELS + [netlist, HARNESS])

        plusargs = []
        for chain, (flops, inversions) in enumerate(chains):
            plusargs += [f"+length{chain}={len(flops)}", f"+invert{chain}={inversions % 2}"]
        status, output = simulate("gates", file_list, TOP, os.path.join(work, "simulation.log"), args.timeout,
                                  plusargs=plusargs)

        results = re.findall(r"SCAN chain (\d+): (\d+) flops, (\d+) bits compared, (\d+) mismatches, (\d+) unknown",
                             output)
        if len(results) != CHAINS:
            raise CheckError(f"the run reported {len(results)} of {CHAINS} chains (exit {status})")
        bad = []
        for chain, length, compared, mismatches, unknown in ((int(value) for value in row) for row in results):
            print(f"chain {chain:2d}: {length:5d} flops, {compared:5d} bits compared, {mismatches} mismatches, "
                  f"{unknown} unknown")
            if compared < length + 64 or mismatches or unknown:
                bad.append(str(chain))
        shortest = min(len(flops) for flops, _ in chains)
        longest = max(len(flops) for flops, _ in chains)
        figure = (f"{CHAINS} chains of {shortest} to {longest} flops shifted at 10 ns, "
                  + (f"chains {' '.join(bad)} wrong" if bad else "every bit arrived after the chain length"))
        return verdict(NAME, status == 0 and not bad and on_chains == scan_flops, figure)

    return run_check(NAME, body)


if __name__ == "__main__":
    sys.exit(main())
