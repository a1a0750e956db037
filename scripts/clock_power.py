#!/usr/bin/env python3
"""Where the clock network's power goes in the workload run at TT, and a before-and-after table of two builds."""

import argparse
import gzip
import json
import os
import re
import statistics
import sys
import textwrap

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "own"))
from layout_figures import Layout, change, clock_network, sha256, show, simple_table  # noqa: E402
from netlist import CLOCK_GATE, FLOP, CheckError, open_text, run_check  # noqa: E402
from power_ratios import LAYOUT_SCRIPT, LEFS, SCOPE, corner_libraries, run_command  # noqa: E402
from power_summary import read_groups  # noqa: E402

NAME = "clock power"
ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
TCL = os.path.join(ROOT, "scripts", "clock_power.tcl")
CORNER = "TT"
RUN = "workload"
GATE_LIMIT_UM = 20.0
COMPONENTS = ("internal", "switching", "leakage", "total")
ROLES = ("leaf", "upper", "sram", "gate")
ROLE_TITLES = {"leaf": "leaf buffers (drive registers)", "upper": "upper buffers",
               "sram": "SRAM clock buffers (drive macros only)", "gate": "clock gates"}
# Both reports print ten significant figures, so rounding stays far inside this share of the Clock group.
SUM_TOLERANCE = 1e-6
CELL = re.compile(r'^cell\s*\(\s*"?([^")\s]+)"?\s*\)')
PIN = re.compile(r'^pin\s*\(\s*"?([^")\s]+)"?\s*\)')
CAPACITANCE = re.compile(r"^capacitance\s*:\s*([-+\d.eE]+)")
LOAD_UNIT = re.compile(r"^capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)")
FARADS = {"ff": 1.0, "pf": 1000.0}
CAPACITANCE_NOTE = textwrap.fill(
    "A leaf net's wire capacitance is its D_NET total in the extraction, ground and coupling, which holds no pin "
    "part (PIN_CAP NONE). Its pin capacitance is the sum of the TT Liberty capacitance of every load pin. "
    "Switching power is split between them in that ratio, net by net.", 100)


def fail(message):
    raise CheckError(message)


def milliwatts(power):
    return {component: round(1000 * power.get(component, 0.0), 6) for component in COMPONENTS}


def spread(values):
    if not values:
        return {"mean": None, "median": None, "max": None}
    return {"mean": round(statistics.mean(values), 3), "median": round(statistics.median(values), 3),
            "max": round(max(values), 3)}


# clock network cells

def trace_cells(layout, cells):
    """Root, level, role and output net of each clock network cell, levels counted from the clock port."""
    design = layout.design
    found = {}

    def visit(cell, depth=0):
        if cell in found:
            return found[cell]
        if depth > 64:
            fail(f"the clock path into {cell} loops")
        master = design.instances[cell]
        pin = "CLK" if CLOCK_GATE.match(master) else "A"
        driver = design.driver(design.connections[cell].get(pin), layout.masters)
        if driver is None:
            fail(f"{cell}/{pin} has no driver")
        if driver[0] == "PIN":
            root, level, gates = driver[1], 1, 0
        elif driver[0] in cells:
            upstream = visit(driver[0], depth + 1)
            root, level = upstream["root"], upstream["level"] + 1
            gates = upstream["gates"] + (upstream["role"] == "gate")
        else:
            fail(f"{cell} is clocked by {driver[0]}, which is not in the clock network")
        net = layout.output_net(cell)
        loads = [(instance, load_pin) for instance, load_pin in layout.loads(net) if instance != "PIN"]
        registers = sum(1 for instance, load_pin in loads
                        if FLOP.match(design.instances[instance]) and load_pin == "CLK")
        macros = sum(1 for instance, _ in loads if layout.is_macro(instance))
        if CLOCK_GATE.match(master):
            role = "gate"
        elif registers:
            role = "leaf"
        elif macros == len(loads) and loads:
            role = "sram"
        else:
            role = "upper"
        found[cell] = {"master": master, "root": root, "level": level, "role": role, "gates": gates, "net": net,
                       "registers": registers, "loads": loads}
        return found[cell]

    for cell in sorted(cells):
        visit(cell)
    return found


def check_levels(traced, clocks):
    """Levels found back from each cell's driver must give the counts that the forward trace gave."""
    for root, figures in clocks["roots"].items():
        for entry in figures["levels"]:
            buffers = sum(entry["buffers"].values())
            counted = [cell for cell in traced.values() if cell["root"] == root and cell["level"] == entry["level"]]
            gates = sum(1 for cell in counted if cell["role"] == "gate")
            if (len(counted) - gates, gates) != (buffers, entry["gates"]):
                fail(f"{root} level {entry['level']}: {len(counted) - gates} buffers and {gates} gates traced back, "
                     f"{buffers} and {entry['gates']} traced forward")


# Liberty and SPEF

def pin_capacitances(libraries, masters):
    """Input pin capacitance in fF of each pin of the given masters."""
    found = {}
    for path in libraries:
        opener = gzip.open if path.endswith(".gz") else open
        scale = cell = pin = None
        with opener(path, "rt", errors="replace") as source:
            for line in source:
                text = line.strip()
                if text.startswith("capacitive_load_unit"):
                    match = LOAD_UNIT.match(text)
                    if not match or match.group(2).lower() not in FARADS:
                        fail(f"{path}: line does not parse: {text}")
                    scale = float(match.group(1)) * FARADS[match.group(2).lower()]
                elif text.startswith("cell"):
                    match = CELL.match(text)
                    if match:
                        cell = match.group(1) if match.group(1) in masters else None
                        pin = None
                elif cell and text.startswith("pin"):
                    match = PIN.match(text)
                    pin = match.group(1) if match else pin
                elif cell and pin and text.startswith("capacitance"):
                    match = CAPACITANCE.match(text)
                    if not match or scale is None:
                        fail(f"{path}: no unit or no figure for the capacitance of {cell}/{pin}")
                    found.setdefault(cell, {}).setdefault(pin, float(match.group(1)) * scale)
    return found


def wire_capacitances(path, nets):
    """D_NET total of each named net in fF, split into ground and coupling capacitance."""
    found = {}
    index = {}
    scale = None
    pin_caps = None
    section = None
    current = None
    with open_text(path) as spef:
        for line in spef:
            if line.startswith("*"):
                words = line.split()
                keyword = words[0]
                if keyword == "*C_UNIT":
                    scale = float(words[1]) * FARADS.get(words[2].lower(), 0.0)
                elif keyword == "*DESIGN_FLOW":
                    pin_caps = "PIN_CAP NONE" in line
                elif keyword == "*NAME_MAP":
                    section = "map"
                elif keyword == "*D_NET":
                    section = None
                    name = index.get(words[1], words[1].replace("\\", ""))
                    current = None
                    if name in nets:
                        if not scale:
                            fail(f"{path} gives no capacitance unit before its nets")
                        current = found[name] = {"total": float(words[2]) * scale, "ground": 0.0, "coupling": 0.0}
                elif keyword == "*CAP":
                    section = "cap" if current else None
                elif keyword in ("*RES", "*END", "*CONN", "*PORTS"):
                    section = None
                elif section == "map" and len(words) == 2:
                    name = words[1].replace("\\", "")
                    if name in nets:
                        index[keyword] = name
                continue
            if section == "cap":
                words = line.split()
                if len(words) == 3:
                    current["ground"] += float(words[2]) * scale
                elif len(words) == 4:
                    current["coupling"] += float(words[3]) * scale
    if pin_caps is not True:
        fail(f"{path} does not say PIN_CAP NONE, so its totals may hold pin capacitance")
    missing = sorted(nets - set(found))
    if missing:
        fail(f"{path} has no D_NET for {len(missing)} clock nets, such as {missing[0]}")
    for name, entry in found.items():
        summed = entry["ground"] + entry["coupling"]
        if abs(summed - entry["total"]) > 0.001 * entry["total"] + 0.01:
            fail(f"{path}: net {name} totals {entry['total']:.4f} fF, its CAP section {summed:.4f} fF")
    return found


# power of the traced cells

def clock_session(paths, cells, out, timeout):
    for name in ("groups.json", "clock_cells.json"):
        if os.path.exists(os.path.join(out, name)):
            os.remove(os.path.join(out, name))
    cell_list = os.path.join(out, "clock_cells.txt")
    with open(cell_list, "w") as listing:
        listing.write("\n".join(sorted(cells)) + "\n")
    log = os.path.join(out, "layout.log")
    status, output, _ = run_command(["bash", LAYOUT_SCRIPT, TCL], log, timeout, {
        "LIBS": " ".join(corner_libraries(CORNER)), "LEFS": " ".join(LEFS), "DEF": paths["def"], "SDC": paths["sdc"],
        "SPEF": paths["spef"], "SCOPE": SCOPE, "SAIF": paths["saif"], "CELLS": cell_list, "OUT": out})
    if status != 0 or "CLOCK POWER WRITTEN" not in output:
        fail(f"the power session failed (log {log})")
    annotated = re.search(r"^saif\s+(\d+)$", output, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)$", output, re.M)
    if not annotated or not unannotated:
        fail(f"no activity annotation in {log}")
    annotated, unannotated = int(annotated.group(1)), int(unannotated.group(1))
    if annotated < 0.95 * (annotated + unannotated):
        fail(f"only {annotated} of {annotated + unannotated} pins annotated (log {log})")

    groups = read_groups(os.path.join(out, "groups.json"))
    path = os.path.join(out, "clock_cells.json")
    try:
        with open_text(path) as source:
            entries = json.load(source)
    except json.JSONDecodeError as error:
        fail(f"{path} does not parse: {error}")
    power = {}
    for entry in entries if isinstance(entries, list) else []:
        if not isinstance(entry, dict) or any(not isinstance(entry.get(key), (int, float)) for key in COMPONENTS):
            fail(f"{path}: an entry does not parse: {str(entry)[:120]}")
        power[str(entry.get("name", "")).replace("\\", "")] = {key: entry[key] for key in COMPONENTS}
    missing = sorted(set(cells) - set(power))
    if missing:
        fail(f"{path} lacks {len(missing)} of the {len(cells)} clock network cells, such as {missing[0]}")
    extra = sorted(set(power) - set(cells))
    if extra:
        fail(f"{path} holds {len(extra)} cells outside the clock network, such as {extra[0]}")

    # every figure below splits report_power's Clock group, so the traced cells must make it up exactly
    for component in COMPONENTS:
        summed = sum(entry[component] for entry in power.values())
        group = groups["Clock"][component]
        if abs(summed - group) > SUM_TOLERANCE * abs(group) + 1e-12:
            fail(f"the {len(cells)} traced clock network cells add up to {1000 * summed:.6f} mW of {component} power, "
                 f"the Clock group of report_power to {1000 * group:.6f} mW")
    return groups, power, {"annotated": annotated, "unannotated": unannotated}


def add(total, power):
    for component in COMPONENTS:
        total[component] = total.get(component, 0.0) + power[component]
    return total


# measure

def measure(args):
    out = args.out
    os.makedirs(out, exist_ok=True)
    result_path = os.path.join(out, "clock_power.json")
    if os.path.exists(result_path):
        os.remove(result_path)
    work = args.work
    paths = {"build_def": args.def_file or os.path.join(args.build, "flow", "final", "dnr_tile.def"),
             "def": os.path.join(work, "inputs", "dnr_tile.def"), "spef": os.path.join(work, "inputs", "6_final.spef"),
             "saif": os.path.join(work, f"{RUN}_pins.saif"), "sdc": os.path.abspath(args.sdc)}
    for path in paths.values():
        if not os.path.isfile(path):
            fail(f"missing file {path}")
    def_hash = sha256(paths["def"])
    if sha256(paths["build_def"]) != def_hash:
        fail(f"the power work folder {work} measured another layout than {paths['build_def']}")

    # tree from the layout
    layout = Layout(paths["def"])
    clocks, cells = clock_network(layout)
    traced = trace_cells(layout, cells)
    check_levels(traced, clocks)

    # power
    groups, power, annotation = clock_session(paths, cells, out, args.timeout)
    network = {}
    by_role = {role: {"count": 0, "power": {}} for role in ROLES}
    by_level = {}
    by_master = {}
    by_gating = {}
    for cell, entry in traced.items():
        add(network, power[cell])
        side = by_gating.setdefault(str(entry["gates"]), {"count": 0, "power": {}})
        side["count"] += 1
        add(side["power"], power[cell])
        add(by_role[entry["role"]]["power"], power[cell])
        by_role[entry["role"]]["count"] += 1
        level = by_level.setdefault((entry["root"], entry["level"]), {"buffers": 0, "gates": 0, "power": {}})
        level["gates" if entry["role"] == "gate" else "buffers"] += 1
        add(level["power"], power[cell])
        master = by_master.setdefault(entry["master"], {"count": 0, "power": {}})
        master["count"] += 1
        add(master["power"], power[cell])

    # output nets of every clock cell: wire from the extraction, pins from the Liberty
    masters = {layout.design.instances[instance] for entry in traced.values() for instance, _ in entry["loads"]}
    capacitances = pin_capacitances(corner_libraries(CORNER), masters)
    wires = wire_capacitances(paths["spef"], {entry["net"] for entry in traced.values()})
    all_nets = []
    for cell, entry in sorted(traced.items()):
        pins = 0.0
        for instance, pin in entry["loads"]:
            master = layout.design.instances[instance]
            if pin not in capacitances.get(master, {}):
                fail(f"the {CORNER} Liberty gives no capacitance for {master}/{pin} ({instance})")
            pins += capacitances[master][pin]
        wire = wires[entry["net"]]
        switching = power[cell]["switching"]
        all_nets.append({"net": entry["net"], "driver": cell, "role": entry["role"], "master": entry["master"],
                         "level": entry["level"], "registers": entry["registers"], "loads": len(entry["loads"]),
                         "wire_ff": round(wire["total"], 4), "coupling_ff": round(wire["coupling"], 4),
                         "pin_ff": round(pins, 4), "switching_uw": round(1e6 * switching, 4),
                         "switching_wire_uw": round(1e6 * switching * wire["total"] / (wire["total"] + pins), 4)})
    nets_by_role = {}
    for role in ROLES:
        members = [net for net in all_nets if net["role"] == role]
        nets_by_role[role] = {"nets": len(members),
                              "wire_pf": round(sum(net["wire_ff"] for net in members) / 1000, 4),
                              "pin_pf": round(sum(net["pin_ff"] for net in members) / 1000, 4),
                              "switching_mw": round(sum(net["switching_uw"] for net in members) / 1000, 6)}
    nets = [net for net in all_nets if net["role"] == "leaf"]
    wire_total = sum(net["wire_ff"] for net in nets)
    pin_total = sum(net["pin_ff"] for net in nets)
    switching_total = sum(net["switching_uw"] for net in nets)
    switching_wire = sum(net["switching_wire_uw"] for net in nets)

    # clock gates against their sinks' centroid
    gates = clocks["clock_gates"]["gates"]
    distances = [gate["to_centroid_um"] for gate in gates if gate["to_centroid_um"] is not None]
    farthest = sorted((gate for gate in gates if gate["to_centroid_um"] is not None),
                      key=lambda gate: -gate["to_centroid_um"])[:10]

    cells_power = groups["Total"]["total"] - groups["Macro"]["total"]
    figures = {
        "def": paths["build_def"], "def_sha256": def_hash[:12], "work": work, "saif": paths["saif"],
        "corner": CORNER, "run": RUN, "annotation": annotation,
        "groups_mw": {group: milliwatts(values) for group, values in groups.items()},
        "standard_cells_mw": round(1000 * cells_power, 6),
        "clock_network": {"cells": len(cells), "power_mw": milliwatts(network),
                          "share_percent": round(100 * network["total"] / cells_power, 3)},
        "by_role": {role: {"count": entry["count"], "power_mw": milliwatts(entry["power"])}
                    for role, entry in by_role.items()},
        "by_gating": {side: {"count": entry["count"], "power_mw": milliwatts(entry["power"])}
                      for side, entry in sorted(by_gating.items())},
        "by_level": [{"root": root, "level": level, "buffers": entry["buffers"], "gates": entry["gates"],
                      "power_mw": milliwatts(entry["power"])} for (root, level), entry in sorted(by_level.items())],
        "by_master": [{"master": master, "count": entry["count"], "power_mw": milliwatts(entry["power"])}
                      for master, entry in sorted(by_master.items(), key=lambda item: -item[1]["power"]["total"])],
        "nets_by_role": nets_by_role,
        "leaf_nets": {
            "count": len(nets), "wire_pf": round(wire_total / 1000, 4),
            "coupling_pf": round(sum(net["coupling_ff"] for net in nets) / 1000, 4),
            "pin_pf": round(pin_total / 1000, 4),
            "wire_share_percent": round(100 * wire_total / (wire_total + pin_total), 3) if nets else None,
            "wire_ff": spread([net["wire_ff"] for net in nets]), "pin_ff": spread([net["pin_ff"] for net in nets]),
            "total_ff": spread([net["wire_ff"] + net["pin_ff"] for net in nets]),
            "registers": spread([net["registers"] for net in nets]),
            "switching_mw": round(switching_total / 1000, 6), "switching_wire_mw": round(switching_wire / 1000, 6),
            "switching_pin_mw": round((switching_total - switching_wire) / 1000, 6),
            "nets": nets},
        "clock_gates": {
            "count": len(gates), "with_sinks": len(distances), "to_centroid_um": spread(distances),
            "limit_um": GATE_LIMIT_UM, "over_limit": sum(1 for distance in distances if distance > GATE_LIMIT_UM),
            "farthest": [{"name": gate["name"], "to_centroid_um": gate["to_centroid_um"],
                          "registers": gate["registers"], "sink_spread_um": gate.get("sink_spread_um")}
                         for gate in farthest],
            "gates": [{"name": gate["name"], "root": gate["root"], "level": gate["level"],
                       "registers": gate["registers"], "macros": gate["macros"], "nested_gates": gate["nested_gates"],
                       "to_centroid_um": gate["to_centroid_um"]} for gate in gates]},
    }
    with open(result_path, "w") as result:
        json.dump(figures, result, indent=1)
        result.write("\n")
    text = report(figures) + "\n"
    with open(os.path.join(out, "clock_power.txt"), "w") as summary:
        summary.write(text)
    sys.stdout.write(text)
    print(f"wrote {result_path}")
    return 0


def power_columns(power):
    return [f"{power[component]:.3f}" for component in COMPONENTS]


def report(figures):
    network = figures["clock_network"]
    leaf = figures["leaf_nets"]
    gates = figures["clock_gates"]
    lines = [f"{figures['def']} ({figures['def_sha256']}), {figures['run']} run at {figures['corner']}: clock network "
             f"{network['power_mw']['total']:.3f} mW of {figures['standard_cells_mw']:.3f} mW standard-cell power "
             f"({network['share_percent']:.1f}%), {network['cells']} cells, equal to report_power's Clock group "
             f"({figures['groups_mw']['Clock']['total']:.3f} mW)", ""]
    headers = ["internal (mW)", "switching (mW)", "leakage (mW)", "total (mW)"]

    rows = [[ROLE_TITLES[role], str(entry["count"])] + power_columns(entry["power_mw"])
            for role, entry in figures["by_role"].items()]
    rows.append(["clock network", str(network["cells"])] + power_columns(network["power_mw"]))
    lines += ["By role:", "", simple_table(["role", "cells"] + headers, rows)]

    rows = [[side, str(entry["count"])] + power_columns(entry["power_mw"])
            for side, entry in figures["by_gating"].items()]
    lines += ["By the number of clock gates between the cell and the clock port:", "",
              simple_table(["gates", "cells"] + headers, rows)]

    rows = [[entry["root"], str(entry["level"]), str(entry["buffers"]), str(entry["gates"])]
            + power_columns(entry["power_mw"]) for entry in figures["by_level"]]
    lines += ["By level from the clock port:", "",
              simple_table(["clock", "level", "buffers", "gates"] + headers, rows)]

    rows = [[entry["master"], str(entry["count"])] + power_columns(entry["power_mw"]) for entry in figures["by_master"]]
    lines += ["By master:", "", simple_table(["master", "cells"] + headers, rows)]

    rows = [["wire (ground and coupling)", f"{leaf['wire_pf']:.3f}", f"{leaf['wire_ff']['mean']:.2f}",
             f"{leaf['wire_ff']['median']:.2f}", f"{leaf['wire_ff']['max']:.2f}"],
            ["  of which coupling", f"{leaf['coupling_pf']:.3f}", "", "", ""],
            ["load pins", f"{leaf['pin_pf']:.3f}", f"{leaf['pin_ff']['mean']:.2f}", f"{leaf['pin_ff']['median']:.2f}",
             f"{leaf['pin_ff']['max']:.2f}"],
            ["net", f"{leaf['wire_pf'] + leaf['pin_pf']:.3f}", f"{leaf['total_ff']['mean']:.2f}",
             f"{leaf['total_ff']['median']:.2f}", f"{leaf['total_ff']['max']:.2f}"]]
    lines += [f"Leaf nets: {leaf['count']}, {leaf['registers']['mean']:.2f} registers each on average, at most "
              f"{leaf['registers']['max']:.0f}. Wire is {leaf['wire_share_percent']:.1f}% of their capacitance. The "
              f"leaf buffers' switching power of {leaf['switching_mw']:.3f} mW splits by capacitance into "
              f"{leaf['switching_wire_mw']:.3f} mW on wire and {leaf['switching_pin_mw']:.3f} mW on pins.", "",
              CAPACITANCE_NOTE, "",
              simple_table(["capacitance", "total (pF)", "per net, mean (fF)", "median (fF)", "most (fF)"], rows)]
    rows = [[ROLE_TITLES[role], str(entry["nets"]), f"{entry['wire_pf']:.3f}", f"{entry['pin_pf']:.3f}",
             f"{entry['switching_mw']:.3f}"] for role, entry in figures["nets_by_role"].items()]
    lines += ["Output nets of the clock network cells, by driver:", "",
              simple_table(["driver", "nets", "wire (pF)", "pins (pF)", "switching (mW)"], rows)]
    heaviest = sorted(leaf["nets"], key=lambda net: -(net["wire_ff"] + net["pin_ff"]))[:5]
    rows = [[net["net"], net["master"], str(net["registers"]), f"{net['wire_ff']:.2f}", f"{net['pin_ff']:.2f}",
             f"{net['switching_uw']:.2f}"] for net in heaviest]
    lines += ["Heaviest leaf nets:", "",
              simple_table(["net", "driver", "registers", "wire (fF)", "pins (fF)", "switching (uW)"], rows)]

    distance = gates["to_centroid_um"]
    rows = [[gate["name"], str(gate["registers"]), f"{gate['to_centroid_um']:.1f}",
             f"{gate['sink_spread_um']:.1f}" if gate["sink_spread_um"] is not None else ""]
            for gate in gates["farthest"][:5]]
    lines += [f"Clock gates: {gates['count']}, {gates['with_sinks']} with sinks; distance to their sinks' centroid "
              f"(Manhattan) mean {distance['mean']:.1f} um, median {distance['median']:.1f} um, most "
              f"{distance['max']:.1f} um; {gates['over_limit']} more than {gates['limit_um']:g} um away", "",
              simple_table(["farthest gates", "registers", "to centroid (um)", "sink spread (um)"], rows)]
    return "\n".join(lines)


# compare

def read_figures(path):
    try:
        with open_text(path) as source:
            figures = json.load(source)
    except json.JSONDecodeError as error:
        fail(f"{path} does not parse: {error}")
    for key in ("def_sha256", "clock_network", "by_role", "by_gating", "by_level", "by_master", "leaf_nets",
                "clock_gates"):
        if key not in figures:
            fail(f"{path} holds no {key}; not a file of clock power figures")
    return figures


def sections_of(figures):
    """Label, value and style of every compared figure, in groups of rows."""
    network = figures["clock_network"]
    leaf = figures["leaf_nets"]
    gates = figures["clock_gates"]
    head = {"DEF (sha256 prefix)": (figures["def_sha256"], "text"),
            "standard-cell power": (figures["standard_cells_mw"], "mw"),
            "clock network power": (network["power_mw"]["total"], "mw"),
            "  internal": (network["power_mw"]["internal"], "mw"),
            "  switching": (network["power_mw"]["switching"], "mw"),
            "  leakage": (network["power_mw"]["leakage"], "mw"),
            "clock network share of standard-cell power": (network["share_percent"], "percent"),
            "clock network cells": (network["cells"], "count")}
    roles = {}
    for role, entry in figures["by_role"].items():
        roles[f"{ROLE_TITLES[role]}, cells"] = (entry["count"], "count")
        roles[f"{ROLE_TITLES[role]}, power"] = (entry["power_mw"]["total"], "mw")
    gating = {}
    for side, entry in figures["by_gating"].items():
        label = f"behind {side} clock gate" + ("" if side == "1" else "s")
        gating[f"{label}, cells"] = (entry["count"], "count")
        gating[f"{label}, power"] = (entry["power_mw"]["total"], "mw")
    masters = {}
    for entry in sorted(figures["by_master"], key=lambda entry: entry["master"]):
        masters[f"{entry['master']}, cells"] = (entry["count"], "count")
        masters[f"{entry['master']}, power"] = (entry["power_mw"]["total"], "mw")
    levels = {}
    for entry in figures["by_level"]:
        label = f"{entry['root']} level {entry['level']}"
        levels[(entry["root"], entry["level"], 0)] = (f"{label}, buffers and gates", entry["buffers"] + entry["gates"],
                                                      "count")
        levels[(entry["root"], entry["level"], 1)] = (f"{label}, power", entry["power_mw"]["total"], "mw")
    tail = {
        "leaf nets": (leaf["count"], "count"),
        "registers per leaf net, mean": (leaf["registers"]["mean"], "number"),
        "leaf net wire capacitance (pF)": (leaf["wire_pf"], "number"),
        "leaf net pin capacitance (pF)": (leaf["pin_pf"], "number"),
        "wire share of leaf net capacitance": (leaf["wire_share_percent"], "percent"),
        "leaf net wire capacitance, mean (fF)": (leaf["wire_ff"]["mean"], "number"),
        "leaf net pin capacitance, mean (fF)": (leaf["pin_ff"]["mean"], "number"),
        "leaf net capacitance, most (fF)": (leaf["total_ff"]["max"], "number"),
        "leaf buffers' switching power": (leaf["switching_mw"], "mw"),
        "  on leaf wire, by capacitance": (leaf["switching_wire_mw"], "mw"),
        "  on leaf pins, by capacitance": (leaf["switching_pin_mw"], "mw"),
        "clock gates": (gates["count"], "count"),
        "clock gate to its sinks' centroid, mean": (gates["to_centroid_um"]["mean"], "um"),
        "clock gate to its sinks' centroid, median": (gates["to_centroid_um"]["median"], "um"),
        "clock gate to its sinks' centroid, most": (gates["to_centroid_um"]["max"], "um"),
        f"clock gates more than {gates['limit_um']:g} um from their sinks": (gates["over_limit"], "count")}
    labelled = [{label: (label, *value) for label, value in group.items()} for group in (head, roles, gating, masters)]
    return labelled + [levels, {label: (label, *value) for label, value in tail.items()}]


def compare(args):
    before, after = read_figures(args.before), read_figures(args.after)
    rows = []
    for index, (first, second) in enumerate(zip(sections_of(before), sections_of(after))):
        # a master or a level that only one build has counts as none in the other
        keys = list(first) + [key for key in second if key not in first]
        if index in (2, 3, 4):
            keys.sort()
        for key in keys:
            label, _, style = first.get(key) or second.get(key)
            empty = 0 if style in ("count", "mw") else None
            values = [section[key][1] if key in section else empty for section in (first, second)]
            rows.append([label, show(values[0], style), show(values[1], style), change(values[0], values[1], style)])
    text = (f"Clock network in the {before['run']} run at {before['corner']}:\n\n"
            + simple_table(["figure", args.labels[0], args.labels[1], "change"], rows) + "\n" + CAPACITANCE_NOTE + "\n")
    if args.out:
        with open(args.out, "w") as out:
            out.write(text)
        print(f"wrote {args.out}")
    else:
        sys.stdout.write(text)
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    measuring = commands.add_parser("measure", help="clock network figures of one build, as JSON and text")
    measuring.add_argument("--build", default="build", help="build folder")
    measuring.add_argument("--def", dest="def_file", help="layout (default: the build's final DEF)")
    measuring.add_argument("--work", default="build/own/power",
                           help="the power check's work folder for that layout, with its inputs and pin activity")
    measuring.add_argument("--sdc", default=os.path.join(ROOT, "constraints", "dnr_tile_func.sdc"))
    measuring.add_argument("--out", default="build/own/clock_power", help="folder for the figures and the logs")
    measuring.add_argument("--timeout", type=int, default=1800)
    comparing = commands.add_parser("compare", help="before-and-after table of two measurements, as RST")
    comparing.add_argument("before")
    comparing.add_argument("after")
    comparing.add_argument("--labels", nargs=2, default=["before", "after"], metavar=("BEFORE", "AFTER"))
    comparing.add_argument("--out", help="RST file (default: standard output)")
    args = parser.parse_args()
    return run_check(NAME, lambda: measure(args) if args.command == "measure" else compare(args))


if __name__ == "__main__":
    sys.exit(main())
