#!/usr/bin/env python3
"""Insertion delay and spread of clk over its registers and SRAMs at SS, and each SRAM's clock lead over
its channel registers at SS and FF, on the routed layout against the budget in the flow settings."""

import argparse
import os
import re
import sys

import configuration
from netlist import CheckError, leave_out_spares, read_lef, read_verilog, run_check, verdict
from power_ratios import LAYOUT_SCRIPT, corner_libraries, run_command
from simulation import ROOT

NAME = "clock budget"
SCRIPT = os.path.join(ROOT, "scripts", "own", "clock_budget.tcl")
NETLIST_SCRIPT = os.path.join(ROOT, "scripts", "own", "db_netlist.tcl")
BUDGET = ("CLOCK_INSERTION_MIN_PS", "CLOCK_INSERTION_MAX_PS", "CLOCK_SKEW_MAX_PS", "CLOCK_SRAM_LEAD_MIN_PS",
          "CLOCK_SRAM_LEAD_MAX_PS")
KINDS = {"register": "register CLK pins", "gate": "clock-gate CLK pins", "sram": "SRAM clk pins"}


def settings_files():
    """flow/config.mk, then the settings of the configuration's layout, which it reads last."""
    files = [os.path.join(ROOT, "flow", "config.mk")]
    own = os.path.join(ROOT, "flow", f"{configuration.base()}.mk")
    if os.path.isfile(own):
        files.append(own)
    return files


def read_budget(paths):
    assignment = re.compile(r"^\s*(?:export\s+)?(\w+)\s*(\?=|:=|=)\s*(.*?)\s*(?:#.*)?$")
    values = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"missing file {path}")
        for line in open(path):
            match = assignment.match(line)
            if not match or match.group(1) not in BUDGET:
                continue
            name, operator, value = match.groups()
            if operator == "?=" and name in values:
                continue
            try:
                values[name] = float(value)
            except ValueError:
                raise CheckError(f"{name} = '{value}' in {path} is not a number")
    missing = [name for name in BUDGET if name not in values]
    if missing:
        raise CheckError(f"no {', '.join(missing)} in {' or '.join(os.path.relpath(path, ROOT) for path in paths)}")
    return values


def read_table(path, width, numeric):
    if not os.path.isfile(path):
        raise CheckError(f"the layout tool wrote no {path}")
    rows = [line.rstrip("\n").split("\t") for line in open(path)][1:]
    for row in rows:
        if len(row) != width:
            raise CheckError(f"{path}: can't read the line {row}")
        for index in numeric:
            try:
                row[index] = float(row[index])
            except ValueError:
                raise CheckError(f"{path}: no timed arrival in {row}")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    results = os.path.join(configuration.build_home(), "flow", "orfs", "results", "asap7", "dnr_tile", "base")
    parser.add_argument("--results", default=results, help="folder of the routed 6_final.odb and 6_final.spef")
    parser.add_argument("--ff-spef", help="FF parasitics (default: sign-off's, else the routed SPEF)")
    parser.add_argument("--sdc", default="constraints/dnr_tile_func.sdc")
    parser.add_argument("--settings", nargs="+", help="flow settings holding the budget (default: flow/config.mk "
                                                      "and the configuration's own)")
    parser.add_argument("--work", default=configuration.own_dir("clock_budget"))
    parser.add_argument("--sram-at-root", metavar="FILE", help="join the clock pin of the SRAM that FILE names to "
                                                               "the clk port, in the layout tool's copy")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    def body():
        budget = read_budget(args.settings or settings_files())
        work = os.path.join(ROOT, args.work)
        os.makedirs(work, exist_ok=True)
        database = os.path.join(args.results, "6_final.odb")
        spef = os.path.join(args.results, "6_final.spef")
        ff_spef = args.ff_spef
        if not ff_spef:
            signoff_spef = os.path.join(configuration.build_home(), "signoff", "full", "parasitics", "FF.spef")
            ff_spef = signoff_spef if os.path.isfile(signoff_spef) else spef
        for path in (database, spef, ff_spef, args.sdc):
            if not os.path.isfile(path):
                raise CheckError(f"missing file {path}; the check needs the routed layout")
        slow = corner_libraries("SS")
        fast = [path.replace("_SS_", "_FF_") for path in slow]
        missing = [path for path in fast if not os.path.isfile(path)]
        if missing:
            raise CheckError(f"no FF twin of {missing}")

        moved = ""
        if args.sram_at_root:
            if not os.path.isfile(args.sram_at_root):
                raise CheckError(f"missing file {args.sram_at_root}")
            names = [line.split("#")[0].strip() for line in open(args.sram_at_root)]
            moved = next((name for name in names if name), "")
            if not moved:
                raise CheckError(f"{args.sram_at_root} names no SRAM")
            print(f"copy with the clock pin of {moved} on the clk port")

        # spare cells, by the rule of the other checks, on the database's own netlist
        netlist = os.path.join(work, "dnr_tile.v")
        if os.path.exists(netlist):
            os.remove(netlist)
        log = os.path.join(work, "netlist.log")
        status, _, _ = run_command(["bash", LAYOUT_SCRIPT, NETLIST_SCRIPT], log, args.timeout,
                                   {"DB": database, "NETLIST": netlist})
        if status != 0:
            raise CheckError(f"the layout tool wrote no netlist of {database} (log {log})")
        spares = os.path.join(work, "spares.txt")
        with open(spares, "w") as listing:
            listing.writelines(f"{name}\n" for name in sorted(leave_out_spares(read_verilog(netlist), read_lef())))

        # Insertion delay counts from the clk port at zero slew, as the partition sees it, so its session
        # reads a copy of the constraints without the ports' driving cells. The leads keep them, as
        # hold does.
        constraints = os.path.join(work, "clock.sdc")
        with open(constraints, "w") as copy:
            copy.writelines(line for line in open(args.sdc) if "set_driving_cell" not in line)

        # one session a measurement
        tables = {}
        for table, corner, libraries, parasitics, sdc in (("sinks", "SS", slow, spef, constraints),
                                                          ("leads", "SS", slow, spef, args.sdc),
                                                          ("leads", "FF", fast, ff_spef, args.sdc)):
            log = os.path.join(work, f"{table}_{corner}.log")
            output = os.path.join(work, f"{table}_{corner}.tsv")
            if os.path.exists(output):
                os.remove(output)
            status, _, seconds = run_command(
                ["bash", LAYOUT_SCRIPT, SCRIPT], log, args.timeout,
                {"DB": database, "SDC": sdc, "LIBS": " ".join(libraries), "SPEF": parasitics,
                 table.upper(): output, "SRAM_AT_ROOT": moved, "SPARES": spares})
            if status != 0:
                raise CheckError(f"the layout tool failed on the {table} at {corner} (log {log})")
            if table == "sinks":
                tables[table, corner] = read_table(output, 3, [2])
            else:
                tables[table, corner] = {row[0]: row for row in read_table(output, 5, [1, 2, 3, 4])}
            print(f"{table} at {corner}: {os.path.relpath(parasitics, ROOT)}, {seconds:.0f} s")
        leads = {corner: tables["leads", corner] for corner in ("SS", "FF")}

        # insertion delay and spread at SS
        arrivals = {kind: [row[2] for row in tables["sinks", "SS"] if row[0] == kind] for kind in KINDS}
        print("clk at SS, nominal late arrival from the clk port at zero slew (ps):")
        for kind, label in KINDS.items():
            values = arrivals[kind]
            if not values:
                raise CheckError(f"clk reaches no {label}")
            print(f"  {label:20} {len(values):6d}  min {min(values):6.1f}  mean {sum(values) / len(values):6.1f}  "
                  f"max {max(values):6.1f}")
        if len(arrivals["sram"]) != len(leads["SS"]):
            raise CheckError(f"clk reaches {len(arrivals['sram'])} of {len(leads['SS'])} SRAM clock pins")
        # The budget holds for the tree's sinks, the registers and SRAMs. A clock gate's pin is a node
        # of the tree, and the block gate sits right after the root.
        every = [value for values in arrivals.values() for value in values]
        leaves = arrivals["register"] + arrivals["sram"]
        earliest, latest, spread = min(leaves), max(leaves), max(leaves) - min(leaves)
        print(f"  spread over the {len(leaves)} registers and SRAMs {spread:.1f} ps, over all {len(every)} "
              f"pins with the clock gates {max(every) - min(every):.1f} ps")

        # leads at SS and FF
        print("SRAM leads, channel registers' early arrival less the macro's late one, derated (ps):")
        print(f"  {'macro':28} {'SS':>7} {'FF':>7}  registers")
        if set(leads["SS"]) != set(leads["FF"]):
            raise CheckError("the corners found different SRAMs")
        for macro in sorted(leads["SS"]):
            slow_row, fast_row = leads["SS"][macro], leads["FF"][macro]
            print(f"  {macro:28} {slow_row[3]:7.1f} {fast_row[3]:7.1f}  {slow_row[4]:.0f}")

        outside = []
        if earliest < budget["CLOCK_INSERTION_MIN_PS"]:
            outside.append(f"insertion {earliest:.1f} ps under {budget['CLOCK_INSERTION_MIN_PS']:g}")
        if latest > budget["CLOCK_INSERTION_MAX_PS"]:
            outside.append(f"insertion {latest:.1f} ps over {budget['CLOCK_INSERTION_MAX_PS']:g}")
        if spread > budget["CLOCK_SKEW_MAX_PS"]:
            outside.append(f"spread {spread:.1f} ps over {budget['CLOCK_SKEW_MAX_PS']:g}")
        # Hold at the macro inputs binds at FF, so the leads' range holds there; SS is reported.
        for corner in ["FF"]:
            for macro in sorted(leads[corner]):
                lead = leads[corner][macro][3]
                if not budget["CLOCK_SRAM_LEAD_MIN_PS"] <= lead <= budget["CLOCK_SRAM_LEAD_MAX_PS"]:
                    outside.append(f"{macro} leads by {lead:.1f} ps at {corner}")
        spans = {corner: sorted(row[3] for row in leads[corner].values()) for corner in leads}
        lead_range = " and ".join(f"{span[0]:.1f} to {span[-1]:.1f} ps at {corner}" for corner, span in spans.items())
        figure = (f"clk at {earliest:.1f} to {latest:.1f} ps over {len(leaves)} registers and SRAMs at SS, spread {spread:.1f} ps, "
                  f"SRAM leads {lead_range}; budget {budget['CLOCK_INSERTION_MIN_PS']:g} to "
                  f"{budget['CLOCK_INSERTION_MAX_PS']:g} ps, spread {budget['CLOCK_SKEW_MAX_PS']:g} ps, leads at FF "
                  f"{budget['CLOCK_SRAM_LEAD_MIN_PS']:g} to {budget['CLOCK_SRAM_LEAD_MAX_PS']:g} ps")
        if outside:
            figure += "; outside: " + ", ".join(outside)
        return verdict(NAME, not outside, figure)

    return run_check(NAME, body)


if __name__ == "__main__":
    sys.exit(main())
