#!/usr/bin/env python3
"""Standard-cell power of the idle and quarter-rate runs against the sustained workload, from
gate-level activity of the bench's own runs."""

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

import configuration
from netlist import (CELL_LEFS, PLATFORM_DIR, CheckError, drop_physical_cells, read_def, read_lef, run_check,
                     spare_cells, verdict, write_verilog)
from simulation import MACRO_MODELS, ROOT, cell_models, environment, write_list

NAME = "power ratios"
SCOPE = "dnr_tile_tb/dut"
CLOCK_PERIOD_NS = 0.943
LIMITS = {"idle": 15.0, "quarter": 40.0}
LAYOUT_SCRIPT = os.path.join(ROOT, "tools", "layout_script.sh")
SIMULATE = os.path.join(ROOT, "tools", "simulate.sh")
LEFS = [os.path.join(PLATFORM_DIR, "lef", "asap7_tech_1x_201209.lef")] + CELL_LEFS


def corner_libraries(corner):
    folder = os.path.join(PLATFORM_DIR, "lib", "NLDM")
    libraries = []
    for vt in ("LVT", "RVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
            libraries += sorted(glob.glob(os.path.join(folder, f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_*.lib*")))
    libraries += [os.path.join(folder, "fakeram7_256x256.lib"), os.path.join(folder, "fakeram_256x128.lib")]
    missing = [path for path in libraries if not os.path.isfile(path)]
    if len(libraries) != 17 or missing:
        raise CheckError(f"{corner} Liberty incomplete ({len(libraries)} files, missing {missing})")
    return libraries


def bench_runs(runs_file):
    """(role, test, seed) of the idle, quarter-rate and workload runs."""
    if runs_file:
        if not os.path.isfile(runs_file):
            raise CheckError(f"missing file {runs_file}")
        rows = [line.split("#")[0].split() for line in open(runs_file)]
        runs = [tuple(row) for row in rows if row]
    else:
        plusargs = configuration.design()["bench"]["plusargs"]
        runs = []
        for role in ("idle", "quarter", "workload"):
            for entry in plusargs:
                match = re.match(rf"\+test={role} \+seed=(\d+)$", entry.strip())
                if match:
                    runs.append((role, role, match.group(1)))
    if sorted(run[0] for run in runs) != ["idle", "quarter", "workload"]:
        raise CheckError(f"the idle, quarter and workload runs are not all named: {runs}")
    return runs


def run_command(command, log, timeout, settings=None):
    start = time.time()
    try:
        result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                errors="replace", timeout=timeout, env={**os.environ, **(settings or {})})
    except subprocess.TimeoutExpired:
        raise CheckError(f"{os.path.basename(command[1])} ran past {timeout} s (log {log})")
    with open(log, "w") as log_file:
        log_file.write(result.stdout)
    return result.returncode, result.stdout, time.time() - start


def read_net_activity(path):
    """Toggle counts and state times of the nets directly in the simulated design's scope."""
    if not os.path.isfile(path):
        raise CheckError(f"the run wrote no activity file {path}")
    nets = {}
    duration = None
    stack = []
    entry = re.compile(r"\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)")
    with open(path) as saif:
        for line in saif:
            stripped = line.strip()
            if stripped.startswith("(DURATION"):
                duration = int(stripped.split()[1].rstrip(")"))
            elif stripped.startswith("(INSTANCE"):
                stack.append(stripped.split()[1])
            elif stripped == "(NET":
                stack.append("NET")
            elif stripped == ")":
                if stack:
                    stack.pop()
            elif len(stack) == 3 and stack[2] == "NET":
                match = entry.match(stripped)
                if match:
                    nets[match.group(1).replace("\\", "")] = tuple(int(value) for value in match.groups()[1:])
    if duration is None or not nets:
        raise CheckError(f"{path} holds no duration or no net of the design")
    return duration, nets


def saif_name(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def write_pin_activity(design, nets, duration, path):
    """The same activity on every cell pin of each net, since the power tool reads pins, not nets."""
    port_of = {}
    for port, net in design.port_nets.items():
        port_of.setdefault(net, port)
    written = 0
    missing = 0
    with open(path, "w") as out:
        out.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN )\n(DIVIDER / )\n'
                  f"(TIMESCALE 1 ps)\n(DURATION {duration})\n(INSTANCE dnr_tile_tb\n(INSTANCE dut\n(NET\n")
        for port, net in design.port_nets.items():
            activity = nets.get(port)
            if activity:
                out.write(f"({saif_name(port)} (T0 {activity[0]}) (T1 {activity[1]}) (TX {activity[2]}) "
                          f"(TC {activity[3]}))\n")
        out.write(")\n")
        for instance, pins in design.connections.items():
            if instance not in design.instances or not pins:
                continue
            lines = []
            for pin, net in sorted(pins.items()):
                activity = nets.get(port_of.get(net, net))
                if activity is None:
                    missing += 1
                    continue
                lines.append(f"({saif_name(pin)} (T0 {activity[0]}) (T1 {activity[1]}) (TX {activity[2]}) "
                             f"(TC {activity[3]}))\n")
            if lines:
                out.write(f"(INSTANCE {saif_name(instance)}\n(NET\n" + "".join(lines) + ")\n)\n")
                written += len(lines)
        out.write(")\n)\n)\n")
    return written, missing


def parse_power(output):
    rows = {}
    for line in output.splitlines():
        words = line.split()
        if len(words) >= 5 and words[0] in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
            try:
                rows[words[0]] = float(words[4])
            except ValueError:
                continue
    annotated = re.search(r"Annotated (\d+) pin activities", output)
    unannotated = re.search(r"unannotated\s+(\d+)", output)
    if "Total" not in rows or "Macro" not in rows or not annotated:
        raise CheckError("the power report was not found in the layout tool's output")
    return rows, int(annotated.group(1)), int(unannotated.group(1)) if unannotated else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF", help="final or placed DEF, simulated and measured")
    parser.add_argument("--spef", default="", help="extracted parasitics; placement estimates without")
    parser.add_argument("--sdc", default="constraints/dnr_tile_func.sdc")
    parser.add_argument("--corners", nargs="+", default=["TT", "SS"], choices=("SS", "TT", "FF"),
                        help="library corners, each held to the limits; TT is the sign-off power figure's, "
                             "SS at 100 C has the highest leakage share")
    parser.add_argument("--work", default=configuration.own_dir("power"))
    parser.add_argument("--runs", help="file of 'role test seed' rows in place of the bench's runs")
    parser.add_argument("--window-cycles", type=int, default=0, help="cut each window to this many cycles")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    def body():
        work = os.path.join(ROOT, args.work)
        os.makedirs(work, exist_ok=True)
        for path in (args.def_file, args.spef):
            if path and not os.path.isfile(path):
                raise CheckError(f"missing file {path}")
        libraries = {corner: corner_libraries(corner) for corner in args.corners}
        runs = bench_runs(args.runs)

        # The layout may be rebuilt while this runs, so every step reads one copy of it.
        inputs = os.path.join(work, "inputs")
        os.makedirs(inputs, exist_ok=True)
        copies = []
        for path in (args.def_file, args.spef):
            copy = os.path.join(inputs, os.path.basename(path)) if path else ""
            if path:
                shutil.copyfile(path, copy)
            copies.append(copy)
        def_copy, spef = copies

        # netlist for simulation, without physical-only cells
        masters = read_lef()
        design = read_def(def_copy)
        drop_physical_cells(design, masters)
        netlist = os.path.join(work, "dnr_tile.v")
        write_verilog(design, netlist, "dnr_tile", masters)
        models = cell_models(os.path.join(ROOT, configuration.own_dir("cells")), PLATFORM_DIR)
        file_list = write_list(os.path.join(work, "files.f"), [configuration.package()] + models + MACRO_MODELS
                               + [netlist] + configuration.bench_files())
        parasitics = "extracted parasitics" if args.spef else "placement parasitics"
        print(f"{args.def_file}: {len(design.instances)} cells simulated, power with {parasitics}")
        open_spares, _ = spare_cells(design, masters)
        print(f"left out no spare cells, since spares leak like any placed cell ({len(open_spares):,} with open "
              "outputs kept)")
        lanes = configuration.lanes()

        # the bench runs on the netlist give the windows, then the windows give activity, side by side
        def bench(run):
            role, test, seed = run
            log = os.path.join(work, f"{role}_bench.log")
            status, output, seconds = run_command(["bash", SIMULATE, "gates", file_list, "dnr_tile_tb",
                                                   f"+test={test}", f"+seed={seed}"], log, args.timeout,
                                                  environment(SEED=seed))
            start = re.search(rf"FIGURE {test}_from_ns (\d+)", output)
            end = re.search(rf"FIGURE {test}_to_ns (\d+)", output)
            banner = re.search(r"dnr_tile_tb: test .*, (\d+) lanes", output)
            if status != 0 or "BENCH PASS" not in output or not start or not end:
                raise CheckError(f"the {test} run on the netlist failed or gave no window (log {log})")
            if not banner or int(banner.group(1)) != lanes:
                raise CheckError(f"the {test} run's bench counts {banner.group(1) if banner else 'no'} lanes, "
                                 f"{configuration.CONFIG} has {lanes} (log {log})")
            window_from, window_to = int(start.group(1)), int(end.group(1))
            if args.window_cycles:
                window_to = min(window_to, window_from + int(args.window_cycles * CLOCK_PERIOD_NS))
            return window_from, window_to, seconds

        def activity(run, window):
            role, test, seed = run
            saif = os.path.join(work, f"{role}.saif")
            if os.path.exists(saif):
                os.remove(saif)
            log = os.path.join(work, f"{role}_activity.log")
            _, _, seconds = run_command(
                ["bash", SIMULATE, "gates", file_list, "dnr_tile_tb", f"+test={test}", f"+seed={seed}"], log,
                args.timeout, environment(SEED=seed, ACTIVITY=saif, ACTIVITY_SCOPE="dnr_tile_tb.dut",
                                          ACTIVITY_FROM_PS=str(window[0] * 1000), STOP_PS=str(window[1] * 1000)))
            return saif, seconds

        with ThreadPoolExecutor(max_workers=min(3, int(os.environ.get("THREADS", "4")))) as pool:
            windows = list(pool.map(bench, runs))
            activities = list(pool.map(activity, runs, windows))

        power = {corner: {} for corner in args.corners}
        for (role, test, seed), window, (saif, activity_seconds) in zip(runs, windows, activities):
            window_from, window_to, bench_seconds = window
            cycles = (window_to - window_from) / CLOCK_PERIOD_NS
            duration, nets = read_net_activity(saif)
            if abs(duration - (window_to - window_from) * 1000) > 2000:
                raise CheckError(f"{saif} covers {duration} ps, the window {window_to - window_from} ns")
            pin_saif = os.path.join(work, f"{role}_pins.saif")
            pins, missing = write_pin_activity(design, nets, duration, pin_saif)

            # power at each corner
            for corner in args.corners:
                log = os.path.join(work, f"{role}_{corner}_power.log")
                status, output, power_seconds = run_command(
                    ["bash", LAYOUT_SCRIPT, os.path.join(ROOT, "scripts", "own", "power.tcl")], log, args.timeout,
                    {"LIBS": " ".join(libraries[corner]), "LEFS": " ".join(LEFS), "DEF": def_copy, "SDC": args.sdc,
                     "SPEF": spef, "PLATFORM_DIR": PLATFORM_DIR, "SCOPE": SCOPE, "SAIF": pin_saif})
                if status != 0:
                    raise CheckError(f"the power run of {role} at {corner} failed (log {log})")
                rows, annotated, unannotated = parse_power(output)
                if annotated < 0.95 * pins:
                    raise CheckError(f"{role}: {annotated} of {pins} pin activities annotated (log {log})")
                cells = rows["Total"] - rows["Macro"]
                power[corner][role] = cells
                print(f"{role:9} {test} seed {seed} at {corner}: {window_from} to {window_to} ns ({cycles:.0f} cycles), "
                      f"cells {1000 * cells:.3f} mW, macros {1000 * rows['Macro']:.3f} mW, {annotated} pins "
                      f"annotated, {missing} pins without activity; bench {bench_seconds:.0f} s, activity "
                      f"{activity_seconds:.0f} s, power {power_seconds:.0f} s")

        ok = True
        parts = []
        for corner in args.corners:
            if power[corner]["workload"] <= 0:
                raise CheckError(f"no workload power at {corner}")
            ratios = {role: 100.0 * power[corner][role] / power[corner]["workload"] for role in LIMITS}
            ok = ok and all(ratios[role] <= LIMITS[role] for role in LIMITS)
            parts.append(f"idle {ratios['idle']:.1f}% (limit {LIMITS['idle']:g}%), quarter {ratios['quarter']:.1f}% "
                         f"(limit {LIMITS['quarter']:g}%) of {1000 * power[corner]['workload']:.2f} mW "
                         f"standard-cell workload power at {corner}")
        window = f"windows cut to {args.window_cycles} cycles" if args.window_cycles else "whole bench windows"
        return verdict(NAME, ok, "; ".join(parts) + f"; {window}, {parasitics}")

    return run_check(NAME, body)


if __name__ == "__main__":
    sys.exit(main())
