#!/usr/bin/env python3
"""Cell, clock, power and timing figures of a built layout, and a before-and-after table of two."""

import argparse
import hashlib
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "own"))
from netlist import (CLOCK_GATE, FLOP, INVERTER, PHYSICAL_KINDS, REPEATER, SCAN_FLOP, CheckError,  # noqa: E402
                     read_def, read_lef, run_check, vt_of)
from power_summary import HEADER_LINE, ROLES, RUN_LINE, VERDICT_LINE  # noqa: E402

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tools"))
import router_log  # noqa: E402

NAME = "layout figures"
CORNERS = ("TT", "SS")
CLOCK_ROOTS = ("clk", "ring_clk")
SCAN_ENABLE = "scan_en"
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
END_KINDS = ("scan", "data", "macro", "port")
POWER_GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")

# cells that the flow adds, by name (the first match wins)
FLOW_KINDS = [
    ("hold", r"hold\d"),
    ("rebuffer", r"rebuffer\d"),
    ("remap", r"remap\d"),
    ("load_slew", r"load_slew\d"),
    ("clock_leaf", r"clkbuf_leaf_"),
    ("clock_tree", r"clkbuf_"),
    ("sram_clock", r"sram_clock"),
    ("sram_lead_delay", r"sram_lead_delay"),
    ("clock_mend", r"clock_mend"),
    ("scan_enable", r"scan_en_buffer_"),
    ("input", r"input\d"),
    ("output", r"output\d"),
]
FLOW_RULES = [(kind, re.compile(pattern)) for kind, pattern in FLOW_KINDS]
SYNTHESIZED = "synthesized"


def fail(message):
    raise CheckError(message)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_lines(path):
    with open(path, errors="replace") as source:
        return source.read().splitlines()


def mean(values):
    return round(sum(values) / len(values), 2) if values else None


# layout

class Layout:
    def __init__(self, def_path):
        with open(def_path, "rb") as source:
            source.seek(max(0, os.path.getsize(def_path) - 4096))
            if b"END DESIGN" not in source.read():
                fail(f"{def_path} does not end with END DESIGN; the file is cut")
        self.masters = read_lef()
        self.design = read_def(def_path)
        if not self.design.port_nets or not any(self.design.connections.values()):
            fail(f"{def_path} has no NETS section, or an empty one")
        self.nets = self.design.nets
        for instance, master in self.design.instances.items():
            if master not in self.masters:
                fail(f"no LEF for {master} ({instance})")

    def master(self, instance):
        return self.masters[self.design.instances[instance]]

    def kind(self, instance):
        return self.master(instance).kind or ""

    def is_macro(self, instance):
        return self.kind(instance).startswith("BLOCK")

    def is_physical(self, instance):
        return self.kind(instance) in PHYSICAL_KINDS

    def output_net(self, instance):
        master = self.master(instance)
        nets = [net for pin, net in self.design.connections.get(instance, {}).items()
                if master.directions.get(pin) == "OUTPUT"]
        if len(nets) != 1:
            fail(f"{instance} ({self.design.instances[instance]}) has {len(nets)} connected outputs, not one")
        return nets[0]

    def loads(self, net):
        """Input pins on a net, with ('PIN', port) for an output port."""
        found = []
        for instance, pin in self.nets.get(net, []):
            if instance == "PIN":
                if self.design.ports.get(pin) == "output":
                    found.append((instance, pin))
            elif self.master(instance).directions.get(pin) == "INPUT":
                found.append((instance, pin))
        return found

    def center(self, instance):
        placed = self.design.placed.get(instance)
        if placed is None:
            fail(f"{instance} is not placed")
        x, y, orientation = placed
        master = self.master(instance)
        width, height = master.width, master.height
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x + width / 2, y + height / 2


def placed_cells(layout):
    kinds = {kind: 0 for kind, _ in FLOW_KINDS}
    kinds[SYNTHESIZED] = 0
    macros = physical = 0
    for instance in layout.design.instances:
        if layout.is_macro(instance):
            macros += 1
        elif layout.is_physical(instance):
            physical += 1
        else:
            kind = next((kind for kind, rule in FLOW_RULES if rule.match(instance)), SYNTHESIZED)
            kinds[kind] += 1
    return {"total": sum(kinds.values()), "macros": macros, "physical": physical, "by_kind": kinds}


def end_kind(layout, instance, pin):
    if instance == "PIN":
        return "port"
    if layout.is_macro(instance):
        return "macro"
    if pin == "SI" and SCAN_FLOP.match(layout.design.instances[instance]):
        return "scan"
    return "data"


def hold_buffers(layout):
    """Hold buffers by the pins they pad: on their own output net, or further down a chain of them."""
    rule = dict(FLOW_RULES)["hold"]
    holds = {instance for instance in layout.design.instances
             if rule.match(instance) and not layout.is_physical(instance) and not layout.is_macro(instance)}
    loads = {hold: layout.loads(layout.output_net(hold)) for hold in holds}
    driven_by_hold = {load for hold in holds for load, _ in loads[hold] if load in holds}
    for hold in holds:
        if not loads[hold]:
            fail(f"hold buffer {hold} drives nothing")

    ends = {}

    def reached(hold, depth=0):
        if hold not in ends:
            if depth > 64:
                fail(f"the hold buffers behind {hold} form a loop")
            kinds = set()
            for instance, pin in loads[hold]:
                if instance in holds:
                    kinds |= reached(instance, depth + 1)
                else:
                    kinds.add(end_kind(layout, instance, pin))
            ends[hold] = frozenset(kinds)
        return ends[hold]

    def by_end(members):
        counts = {kind: 0 for kind in END_KINDS}
        counts["mixed"] = 0
        for hold in members:
            kinds = reached(hold)
            counts[next(iter(kinds)) if len(kinds) == 1 else "mixed"] += 1
        return counts

    directly = {kind: 0 for kind in END_KINDS}
    only_holds = 0
    for hold in holds:
        kinds = {end_kind(layout, instance, pin) for instance, pin in loads[hold] if instance not in holds}
        for kind in kinds:
            directly[kind] += 1
        only_holds += not kinds
    masters = {}
    for hold in holds:
        masters[layout.design.instances[hold]] = masters.get(layout.design.instances[hold], 0) + 1
    chained = [hold for hold in holds if hold in driven_by_hold]
    return {"total": len(holds), "drives_directly": directly, "drives_only_hold_buffers": only_holds,
            "chained_behind_hold": {"total": len(chained), "by_end": by_end(chained)},
            "by_end": by_end(holds), "masters": dict(sorted(masters.items()))}


def clock_network(layout):
    design = layout.design
    buffers = {}
    gates = {}
    sinks = {}
    other_loads = {}
    for root in CLOCK_ROOTS:
        net = design.port_nets.get(root)
        if net is None:
            fail(f"clock port {root} is not connected")
        stack = [(net, 0, None)]
        while stack:
            net, level, gate = stack.pop()
            for instance, pin in layout.loads(net):
                if instance == "PIN":
                    other_loads[root] = other_loads.get(root, 0) + 1
                    continue
                if instance in buffers or instance in gates or (instance, pin) in sinks:
                    fail(f"{instance}/{pin} is reached twice from the clock roots")
                master = design.instances[instance]
                cell = {"root": root, "level": level + 1, "gate": gate, "net": net}
                if layout.is_macro(instance) or (FLOP.match(master) and pin == "CLK"):
                    sinks[(instance, pin)] = cell
                elif CLOCK_GATE.match(master) and pin == "CLK":
                    gates[instance] = cell
                    stack.append((layout.output_net(instance), level + 1, instance))
                elif (REPEATER.match(master) or INVERTER.match(master)) and pin == "A":
                    buffers[instance] = cell
                    stack.append((layout.output_net(instance), level + 1, gate))
                else:
                    other_loads[root] = other_loads.get(root, 0) + 1

    registers = [instance for instance, master in design.instances.items() if FLOP.match(master)]
    clocked = {instance for instance, _ in sinks}
    unclocked = [instance for instance in registers if instance not in clocked]

    # levels and masters
    roots = {}
    for root in CLOCK_ROOTS:
        levels = {}
        for instance, cell in list(buffers.items()) + list(gates.items()):
            if cell["root"] != root:
                continue
            entry = levels.setdefault(cell["level"], {"buffers": {}, "gates": 0})
            if instance in gates:
                entry["gates"] += 1
            else:
                master = design.instances[instance]
                entry["buffers"][master] = entry["buffers"].get(master, 0) + 1
        root_sinks = [key for key, cell in sinks.items() if cell["root"] == root]
        roots[root] = {
            "buffers": sum(1 for cell in buffers.values() if cell["root"] == root),
            "gates": sum(1 for cell in gates.values() if cell["root"] == root),
            "registers": sum(1 for instance, _ in root_sinks if not layout.is_macro(instance)),
            "macros": sum(1 for instance, _ in root_sinks if layout.is_macro(instance)),
            "depth": max(levels) if levels else 0,
            "levels": [{"level": level, "buffers": dict(sorted(levels[level]["buffers"].items())),
                        "gates": levels[level]["gates"]} for level in sorted(levels)],
            "other_loads": other_loads.get(root, 0)}
    by_master = {}
    for instance in buffers:
        master = design.instances[instance]
        by_master[master] = by_master.get(master, 0) + 1

    # leaves: the tree builder's leaf buffers, and every buffer that clocks a register
    on_net = {}
    for (instance, pin), cell in sinks.items():
        on_net.setdefault(cell["net"], []).append(instance)
    gate_nets = {}
    for instance, cell in gates.items():
        gate_nets.setdefault(cell["net"], []).append(instance)
    leaves = [instance for instance in buffers if instance.startswith("clkbuf_leaf_")]
    leaf_registers = []
    leaf_sinks = []
    for leaf in leaves:
        net = layout.output_net(leaf)
        found = on_net.get(net, [])
        leaf_registers.append(sum(1 for instance in found if not layout.is_macro(instance)))
        leaf_sinks.append(len(found) + len(gate_nets.get(net, [])))
    driving = [instance for instance in buffers
               if any(not layout.is_macro(sink) for sink in on_net.get(layout.output_net(instance), []))]
    driving_registers = [sum(1 for sink in on_net[layout.output_net(instance)] if not layout.is_macro(sink))
                         for instance in driving]

    # clock gates and their sinks through buffers, nested gates apart
    gate_sinks = {gate: [] for gate in gates}
    nested = {gate: 0 for gate in gates}
    for (instance, pin), cell in sinks.items():
        if cell["gate"]:
            gate_sinks[cell["gate"]].append(instance)
    for instance, cell in gates.items():
        if cell["gate"]:
            nested[cell["gate"]] += 1
    gate_list = []
    for gate in sorted(gates):
        members = gate_sinks[gate]
        entry = {"name": gate, "root": gates[gate]["root"], "level": gates[gate]["level"],
                 "registers": sum(1 for instance in members if not layout.is_macro(instance)),
                 "macros": sum(1 for instance in members if layout.is_macro(instance)),
                 "nested_gates": nested[gate], "to_centroid_um": None}
        if members:
            x, y = layout.center(gate)
            points = [layout.center(instance) for instance in members]
            centroid_x = sum(point[0] for point in points) / len(points)
            centroid_y = sum(point[1] for point in points) / len(points)
            entry["to_centroid_um"] = round(abs(x - centroid_x) + abs(y - centroid_y), 2)
            entry["sink_spread_um"] = round(sum(abs(point[0] - centroid_x) + abs(point[1] - centroid_y)
                                                for point in points) / len(points), 2)
        gate_list.append(entry)
    gated = [entry for entry in gate_list if entry["registers"]]
    distances = [entry["to_centroid_um"] for entry in gate_list if entry["to_centroid_um"] is not None]
    behind_gates = sum(1 for (instance, _), cell in sinks.items() if cell["gate"] and not layout.is_macro(instance))

    return {
        "registers": len(registers),
        "unclocked_registers": len(unclocked),
        "buffers": len(buffers),
        "buffers_by_master": dict(sorted(by_master.items())),
        "roots": roots,
        "leaf_buffers": {
            "count": len(leaves),
            "registers_per_leaf": round(len(registers) / len(leaves), 2) if leaves else None,
            "sinks_mean": mean(leaf_sinks), "sinks_max": max(leaf_sinks, default=None),
            "registers_mean": mean(leaf_registers), "registers_max": max(leaf_registers, default=None)},
        "register_drivers": {"count": len(driving), "registers_mean": mean(driving_registers),
                             "registers_max": max(driving_registers, default=None)},
        "clock_gates": {
            "count": len(gates),
            "registers_behind_gates": behind_gates,
            "registers_mean": mean([entry["registers"] for entry in gated]),
            "registers_max": max((entry["registers"] for entry in gated), default=None),
            "registers_min": min((entry["registers"] for entry in gated), default=None),
            "without_registers": len(gate_list) - len(gated),
            "to_centroid_um": {"mean": mean(distances), "max": max(distances, default=None)},
            "gates": gate_list},
    }, set(buffers) | set(gates)


def vt_mix(layout, clock_cells):
    groups = {group: {vt: 0 for vt in VT_NAMES.values()} for group in ("all", "flops", "clock_network", "other")}
    for instance, master in layout.design.instances.items():
        if layout.is_macro(instance) or layout.is_physical(instance):
            continue
        vt = vt_of(master)
        if vt is None:
            fail(f"{master} ({instance}) names no threshold voltage")
        if FLOP.match(master):
            group = "flops"
        elif instance in clock_cells:
            group = "clock_network"
        else:
            group = "other"
        groups[group][VT_NAMES[vt]] += 1
        groups["all"][VT_NAMES[vt]] += 1
    return groups


def scan_enable_tree(layout):
    net = layout.design.port_nets.get(SCAN_ENABLE)
    if net is None:
        fail(f"port {SCAN_ENABLE} is not connected")
    found = set()
    stack = [net]
    while stack:
        for instance, pin in layout.loads(stack.pop()):
            if instance == "PIN" or instance in found:
                continue
            master = layout.design.instances[instance]
            if (REPEATER.match(master) or INVERTER.match(master)) and pin == "A":
                found.add(instance)
                stack.append(layout.output_net(instance))
    named = sum(1 for instance in layout.design.instances if instance.startswith("scan_en_buffer_"))
    return {"buffers": named, "buffers_traced": len(found)}


# power

POWER_ROW = re.compile(r"^(\w+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+%$")


def read_group_power(path):
    """Group rows of one power report, in W."""
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    groups = {}
    for line in read_lines(path):
        words = line.split()
        if not words or words[0] not in POWER_GROUPS:
            continue
        match = POWER_ROW.match(line.strip())
        try:
            groups[words[0]] = tuple(float(value) for value in match.groups()[1:])
        except (AttributeError, ValueError):
            fail(f"{path}: line does not parse: {line}")
    for group in POWER_GROUPS:
        if group not in groups:
            fail(f"{path} has no {group} row")
    return {group: dict(zip(("internal", "switching", "leakage", "total"), values))
            for group, values in groups.items()}


def read_power(own, def_path, cells_simulated):
    log = os.path.join(own, "power.log")
    if not os.path.isfile(log):
        return {"missing": log}
    header = verdict = None
    runs = {}
    for number, line in enumerate(read_lines(log), 1):
        words = line.split()
        if not words:
            continue
        if words[0] in ROLES:
            match = RUN_LINE.match(line)
            if not match:
                fail(f"{log} line {number} does not parse: {line}")
            role, test, seed, corner, start, end, cycles, cells, macros, _, missing = match.groups()
            runs[(role, corner)] = {"test": test, "seed": int(seed), "from_ns": int(start), "to_ns": int(end),
                                    "cells_mw": float(cells), "macros_mw": float(macros), "missing": int(missing)}
        elif HEADER_LINE.match(line):
            header = HEADER_LINE.match(line).groups()
        elif VERDICT_LINE.match(line):
            verdict = VERDICT_LINE.match(line).groups()
        elif words[0] in ("PASS", "FAIL"):
            fail(f"{log} line {number} does not parse: {line}")
    if header is None:
        fail(f"{log} has no line naming the layout and its parasitics")
    if verdict is None:
        fail(f"{log} has no verdict line; the power check has not finished")
    if int(header[1]) != cells_simulated:
        fail(f"{log} simulated {header[1]} cells, the layout holds {cells_simulated}; it measured another layout")
    copy = os.path.join(own, "power", "inputs", os.path.basename(def_path))
    if os.path.isfile(copy) and sha256(copy) != sha256(def_path):
        fail(f"{log} measured another layout than {def_path}")

    figures = {"log": log, "verdict": verdict[0], "parasitics": header[2],
               "windows": "whole" if "windows cut to" not in verdict[1] else verdict[1].split("; ")[-2]}
    for corner in CORNERS:
        for role in ROLES:
            run = runs.get((role, corner))
            if run is None:
                fail(f"{log} has no {role} run at {corner}")
            if run["missing"]:
                fail(f"{log}: the {role} run left {run['missing']} pins without activity")
            groups = read_group_power(os.path.join(own, "power", f"{role}_{corner}_power.log"))
            cells = 1000 * (groups["Total"]["total"] - groups["Macro"]["total"])
            if abs(cells - run["cells_mw"]) > 0.0015:
                fail(f"{role} at {corner}: {cells:.3f} mW of standard cells in its report, {run['cells_mw']:.3f} mW "
                     f"in {log}")
            figures.setdefault(corner, {})[role] = {
                "cells_mw": round(cells, 6), "clock_mw": round(1000 * groups["Clock"]["total"], 6),
                "leakage_mw": round(1000 * (groups["Total"]["leakage"] - groups["Macro"]["leakage"]), 6),
                "macros_mw": round(1000 * groups["Macro"]["total"], 6),
                "window_ns": [run["from_ns"], run["to_ns"]]}
        workload = figures[corner]["workload"]["cells_mw"]
        if workload <= 0:
            fail(f"{log} gives no workload power at {corner}")
        for role in ("idle", "quarter"):
            figures[corner][f"{role}_ratio_percent"] = round(100 * figures[corner][role]["cells_mw"] / workload, 4)
    return figures


# timing

SLACK_TABLES = (("setup_slow_ps", "setup at the slow corner"), ("hold_fast_ps", "hold at the fast corner"),
                ("hold_slow_ps", "hold at the slow corner"))
NUMBER = r"-?\d+(?:\.\d+)?"


def read_flow_timing(path):
    if not os.path.isfile(path):
        return {"missing": path}
    lines = read_lines(path)
    figures = {"report": path}
    for key, title in SLACK_TABLES:
        if title not in lines:
            fail(f"{path} has no '{title}' table")
        index = lines.index(title) + 1
        header = lines[index:index + 2]
        if len(header) != 2 or header[0].split() != ["Group", "Slack"] or not header[1].startswith("-"):
            fail(f"{path}: the '{title}' table has no header")
        slacks = {}
        for line in lines[index + 2:]:
            if not line.strip():
                break
            match = re.match(rf"^(\S.*?)\s+({NUMBER})$", line)
            if not match:
                fail(f"{path}: line does not parse: {line}")
            slacks[match.group(1)] = float(match.group(2))
        if not slacks:
            fail(f"{path}: the '{title}' table is empty")
        figures[key] = slacks
    figures["setup_wns_ps"] = min(figures["setup_slow_ps"].values())
    figures["hold_wns_fast_ps"] = min(figures["hold_fast_ps"].values())
    figures["hold_wns_slow_ps"] = min(figures["hold_slow_ps"].values())
    for check in ("max", "min"):
        found = [line for line in lines if line.startswith(f"tns {check}")]
        match = re.match(rf"^tns {check} ({NUMBER})$", found[0]) if len(found) == 1 else None
        if not match:
            fail(f"{path} has no single line 'tns {check}' that parses")
        figures[f"tns_{check}_ps"] = float(match.group(1))

    # skew, then latency at the slow and at the fast corner, for each clock
    clocks = {}
    index = 0
    while index < len(lines):
        match = re.match(r"^Clock (\S+)$", lines[index])
        if not match:
            index += 1
            continue
        clock = clocks.setdefault(match.group(1), {})
        block = []
        index += 1
        while index < len(lines) and lines[index].strip():
            block.append(lines[index])
            index += 1
        if not block:
            fail(f"{path}: clock {match.group(1)} has an empty section")
        if block[0] == "rise -> rise":
            latency = [re.match(rf"^\s*({NUMBER})\s+({NUMBER}) latency$", line) for line in block]
            skew = [re.match(rf"^\s+({NUMBER}) skew$", line) for line in block]
            latency = [found for found in latency if found]
            skew = [found for found in skew if found]
            if len(latency) != 1 or len(skew) != 1:
                fail(f"{path}: the latency of clock {match.group(1)} does not parse")
            corner = "slow" if "latency_slow_ps" not in clock else "fast"
            clock[f"latency_{corner}_ps"] = [float(value) for value in latency[0].groups()]
            clock[f"skew_{corner}_ps"] = float(skew[0].group(1))
        else:
            skew = re.match(rf"^\s*({NUMBER}) setup skew$", block[-1])
            if not skew:
                fail(f"{path}: the setup skew of clock {match.group(1)} does not parse: {block[-1]}")
            clock["setup_skew_ps"] = float(skew.group(1))
    for name in CLOCK_ROOTS:
        if sorted(clocks.get(name, {})) != ["latency_fast_ps", "latency_slow_ps", "setup_skew_ps", "skew_fast_ps",
                                            "skew_slow_ps"]:
            fail(f"{path} lacks the skew or the latency at both corners of clock {name}")
    figures["clocks"] = clocks
    return figures


def read_signoff(path, def_path, build):
    if not os.path.isfile(path):
        return {"missing": path}
    try:
        with open(path) as source:
            report = json.load(source)
    except json.JSONDecodeError as error:
        fail(f"{path} does not parse: {error}")
    inputs = report.get("inputs", {})
    key = os.path.join("build", os.path.relpath(def_path, build))
    if key not in inputs:
        fail(f"{path} names no input {key}, so its layout is unknown")
    if inputs[key] != sha256(def_path):
        fail(f"{path} is of another layout: its {key} is not the one measured here")
    figures = report.get("figures", {})
    result = {"report": path, "verdict": report.get("verdict"), "version": report.get("version")}
    for name in ("setup_slack_ns", "hold_slack_ns"):
        if not isinstance(figures.get(name), (int, float)):
            fail(f"{path} has no figure {name}")
    for name, value in figures.items():
        if re.match(r"^(setup|hold)_slack(_\w+)?_ns$", name) or name in ("clock_latency_ns", "clock_skew_ns"):
            result[name.replace("_ns", "_ps")] = round(1000 * value, 2)
        elif name == "clock_slew_ps":
            result[name] = value
    return result


# global route

def read_global_route(path):
    if not os.path.isfile(path):
        return {"missing": path}
    lines = read_lines(path)
    starts = [index for index, line in enumerate(lines) if re.match(r"^global_route\b", line)]
    if not starts:
        fail(f"{path} holds no global route")
    figures = {"log": path, "edges_over_capacity": 0, "tracks_over_capacity": 0}
    for index, line in enumerate(lines):
        if router_log.OVER_CAPACITY_TAG in line:
            match = router_log.OVER_CAPACITY.search(line)
            if not match:
                fail(f"{path}: line does not parse: {line}")
            if index > starts[-1]:
                figures["edges_over_capacity"] = int(match.group(1))
                figures["tracks_over_capacity"] = int(match.group(2))
        elif router_log.TIGHTEST_TAG in line:
            match = router_log.TIGHTEST.search(line)
            if not match:
                fail(f"{path}: line does not parse: {line}")
            figures["tightest_percent"] = int(match.group(1))
            figures["die_above_full_percent"] = float(match.group(2))
    reports = [index for index, line in enumerate(lines) if "Final congestion report" in line]
    if not reports:
        fail(f"{path} has no final congestion report")
    total = next((line for line in lines[reports[-1]:] if line.startswith("Total")), "")
    match = re.match(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+) / +(\d+) / +(\d+)$", total)
    if not match:
        fail(f"{path}: the final congestion report's total does not parse: {total}")
    figures["first_route_overflow"] = int(match.group(3))
    return figures


# measure

def measure(args):
    if os.path.exists(args.out):
        os.remove(args.out)
    build = args.build
    def_path = args.def_file or os.path.join(build, "flow", "final", "dnr_tile.def")
    if not os.path.isfile(def_path):
        fail(f"missing file {def_path}")
    layout = Layout(def_path)
    cells = placed_cells(layout)
    clocks, clock_cells = clock_network(layout)
    figures = {
        "def": def_path,
        "def_sha256": sha256(def_path)[:12],
        "placed_cells": cells,
        "hold_buffers": hold_buffers(layout),
        "vt_mix": vt_mix(layout, clock_cells),
        "clock_network": clocks,
        "scan_enable": scan_enable_tree(layout),
        "power": read_power(args.own or os.path.join(build, "own"), def_path, cells["total"] + cells["macros"]),
        "flow_timing": read_flow_timing(os.path.join(build, "flow", "reports", "6_final.timing")),
        "signoff": read_signoff(os.path.join(build, "signoff", "full", "report.json"), def_path, build),
        "global_route": read_global_route(os.path.join(build, "flow", "orfs", "logs", "asap7", "dnr_tile", "base",
                                                       "5_1_grt.log")),
    }
    figures["missing_inputs"] = [value["missing"] for value in figures.values()
                                 if isinstance(value, dict) and "missing" in value]

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as out:
        json.dump(figures, out, indent=1)
        out.write("\n")
    holds = figures["hold_buffers"]
    mix = figures["vt_mix"]["all"]
    print(f"{def_path} ({figures['def_sha256']}): {cells['total']} placed cells, {holds['total']} hold buffers "
          f"({holds['drives_directly']['scan']} at scan inputs directly, {holds['chained_behind_hold']['total']} "
          f"chained), {cells['by_kind']['rebuffer']} rebuffer, {cells['by_kind']['remap']} remap, "
          f"{clocks['leaf_buffers']['count']} leaf buffers for {clocks['registers']} registers, VT "
          f"{mix['LVT']} / {mix['RVT']} / {mix['SLVT']}")
    for path in figures["missing_inputs"]:
        print(f"missing {path}")
    print(f"wrote {args.out}")
    return 0


# compare

def lookup(figures, path):
    """A figure by its path of keys, or None where its input was missing."""
    value = figures
    for key in path.split("/"):
        if isinstance(value, dict) and isinstance(value.get("missing"), str):
            return None
        if not isinstance(value, dict) or key not in value:
            fail(f"{figures['def']}: the figures hold no {path}")
        value = value[key]
    return value


def vt_share(group, vt):
    def value(figures):
        counts = lookup(figures, f"vt_mix/{group}")
        if not counts:
            return None
        return counts[vt], 100 * counts[vt] / max(1, sum(counts.values()))
    return value


def hold_end(path, kind):
    def value(figures):
        counts = lookup(figures, path)
        return None if counts is None else counts[kind]
    return value


def kinds(*names):
    def value(figures):
        counts = lookup(figures, "placed_cells/by_kind")
        return None if counts is None else sum(counts[name] for name in names)
    return value


def figure(path):
    return lambda figures: lookup(figures, path)


def power(corner, role, key="cells_mw"):
    return figure(f"power/{corner}/{role}/{key}")


ROWS = [
    ("DEF (sha256 prefix)", figure("def_sha256"), "text"),
    ("placed cells (macros and physical cells left out)", figure("placed_cells/total"), "count"),
    ("synthesized cells", figure(f"placed_cells/by_kind/{SYNTHESIZED}"), "count"),
    ("hold buffers (hold*)", figure("placed_cells/by_kind/hold"), "count"),
    ("repair buffers (rebuffer*)", figure("placed_cells/by_kind/rebuffer"), "count"),
    ("remapped cells (remap*)", figure("placed_cells/by_kind/remap"), "count"),
    ("slew buffers (load_slew*)", figure("placed_cells/by_kind/load_slew"), "count"),
    ("clock tree buffers (clkbuf_*)", kinds("clock_leaf", "clock_tree"), "count"),
    ("SRAM clock and lead delay buffers", kinds("sram_clock", "sram_lead_delay"), "count"),
    ("clock mend buffers (clock_mend*)", figure("placed_cells/by_kind/clock_mend"), "count"),
    ("scan enable buffers", figure("placed_cells/by_kind/scan_enable"), "count"),
    ("port buffers (input*, output*)", kinds("input", "output"), "count"),
    ("hold buffers driving a scan input directly", hold_end("hold_buffers/drives_directly", "scan"), "count"),
    ("hold buffers driving a data input directly", hold_end("hold_buffers/drives_directly", "data"), "count"),
    ("hold buffers driving a macro input directly", hold_end("hold_buffers/drives_directly", "macro"), "count"),
    ("hold buffers chained behind a hold buffer", figure("hold_buffers/chained_behind_hold/total"), "count"),
    ("  of which ending at scan inputs", hold_end("hold_buffers/chained_behind_hold/by_end", "scan"), "count"),
    ("  of which ending at data inputs", hold_end("hold_buffers/chained_behind_hold/by_end", "data"), "count"),
    ("  of which ending at macro inputs", hold_end("hold_buffers/chained_behind_hold/by_end", "macro"), "count"),
    ("  of which ending at several kinds", hold_end("hold_buffers/chained_behind_hold/by_end", "mixed"), "count"),
    ("LVT cells", vt_share("all", "LVT"), "share"),
    ("RVT cells", vt_share("all", "RVT"), "share"),
    ("SLVT cells", vt_share("all", "SLVT"), "share"),
    ("LVT flops", vt_share("flops", "LVT"), "share"),
    ("LVT cells in the clock network", vt_share("clock_network", "LVT"), "share"),
    ("LVT cells elsewhere", vt_share("other", "LVT"), "share"),
    ("clock buffers", figure("clock_network/buffers"), "count"),
    ("leaf buffers (clkbuf_leaf_*)", figure("clock_network/leaf_buffers/count"), "count"),
    ("registers per leaf buffer", figure("clock_network/leaf_buffers/registers_per_leaf"), "number"),
    ("clock pins on a leaf net, mean", figure("clock_network/leaf_buffers/sinks_mean"), "number"),
    ("clock pins on a leaf net, most", figure("clock_network/leaf_buffers/sinks_max"), "count"),
    ("buffers that clock registers", figure("clock_network/register_drivers/count"), "count"),
    ("registers per buffer that clocks registers", figure("clock_network/register_drivers/registers_mean"), "number"),
    ("clk tree depth in buffers and gates", figure("clock_network/roots/clk/depth"), "count"),
    ("clock gates", figure("clock_network/clock_gates/count"), "count"),
    ("registers per clock gate, mean", figure("clock_network/clock_gates/registers_mean"), "number"),
    ("registers per clock gate, most", figure("clock_network/clock_gates/registers_max"), "count"),
    ("clock gate to its sinks' centroid, mean", figure("clock_network/clock_gates/to_centroid_um/mean"), "um"),
    ("clock gate to its sinks' centroid, most", figure("clock_network/clock_gates/to_centroid_um/max"), "um"),
    ("clk insertion delay at SS, flow (min to max)", figure("flow_timing/clocks/clk/latency_slow_ps"), "range"),
    ("clk skew at SS, flow", figure("flow_timing/clocks/clk/skew_slow_ps"), "delay"),
    ("clock network power, workload at TT", power("TT", "workload", "clock_mw"), "mw"),
    ("clock network power, workload at SS", power("SS", "workload", "clock_mw"), "mw"),
    ("standard-cell power, idle at TT", power("TT", "idle"), "mw"),
    ("standard-cell power, quarter rate at TT", power("TT", "quarter"), "mw"),
    ("standard-cell power, workload at TT", power("TT", "workload"), "mw"),
    ("standard-cell power, idle at SS", power("SS", "idle"), "mw"),
    ("standard-cell power, quarter rate at SS", power("SS", "quarter"), "mw"),
    ("standard-cell power, workload at SS", power("SS", "workload"), "mw"),
    ("idle / workload at TT", figure("power/TT/idle_ratio_percent"), "percent"),
    ("idle / workload at SS", figure("power/SS/idle_ratio_percent"), "percent"),
    ("quarter rate / workload at TT", figure("power/TT/quarter_ratio_percent"), "percent"),
    ("quarter rate / workload at SS", figure("power/SS/quarter_ratio_percent"), "percent"),
    ("standard-cell leakage at SS, idle run", power("SS", "idle", "leakage_mw"), "mw"),
    ("setup WNS at SS, flow", figure("flow_timing/setup_wns_ps"), "ps"),
    ("hold WNS at FF, flow", figure("flow_timing/hold_wns_fast_ps"), "ps"),
    ("hold WNS at SS, flow", figure("flow_timing/hold_wns_slow_ps"), "ps"),
    ("setup WNS, sign-off", figure("signoff/setup_slack_ps"), "ps"),
    ("hold WNS, sign-off", figure("signoff/hold_slack_ps"), "ps"),
    ("global route, edges over capacity", figure("global_route/edges_over_capacity"), "count"),
]


def show(value, style):
    if value is None:
        return "missing"
    if style == "text":
        return f"``{value}``"
    if style == "count":
        return f"{value:,}"
    if style == "share":
        return f"{value[0]:,} ({value[1]:.1f}%)"
    if style == "number":
        return f"{value:.2f}"
    if style == "um":
        return f"{value:.1f} um"
    if style == "range":
        return f"{value[0]:.1f} to {value[1]:.1f} ps"
    if style == "ps":
        return f"{value:+.1f} ps"
    if style == "delay":
        return f"{value:.1f} ps"
    if style == "mw":
        return f"{value:.3f} mW"
    if style == "percent":
        return f"{value:.1f}%"
    fail(f"no style {style}")


def change(before, after, style):
    if before is None or after is None or style in ("range", "text"):
        return ""
    if style == "share":
        before, after = before[0], after[0]
    difference = after - before
    if not difference:
        return "0"
    if style in ("count", "share"):
        text = f"{difference:+,}"
    elif style in ("ps", "delay"):
        return f"{difference:+.1f} ps"
    elif style == "mw":
        text = f"{difference:+.3f} mW"
    elif style == "percent":
        return f"{difference:+.1f} points"
    elif style == "um":
        text = f"{difference:+.1f} um"
    else:
        text = f"{difference:+.2f}"
    if before and difference:
        text += f" ({100 * difference / abs(before):+.1f}%)"
    return text


def simple_table(headers, rows):
    cells = [headers] + rows
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip()
    return "\n".join([rule, line(headers), rule] + [line(row) for row in rows] + [rule]) + "\n"


def read_figures(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    try:
        with open(path) as source:
            figures = json.load(source)
    except json.JSONDecodeError as error:
        fail(f"{path} does not parse: {error}")
    for key in ("def", "def_sha256", "placed_cells", "hold_buffers", "vt_mix", "clock_network", "power",
                "flow_timing", "signoff", "global_route", "missing_inputs"):
        if key not in figures:
            fail(f"{path} holds no {key}; not a file of layout figures")
    return figures


def compare(args):
    before, after = read_figures(args.before), read_figures(args.after)
    rows = []
    for label, value, style in ROWS:
        first, second = value(before), value(after)
        rows.append([label, show(first, style), show(second, style), change(first, second, style)])
    text = simple_table(["figure", args.labels[0], args.labels[1], "change"], rows)

    # inputs that were missing or measured otherwise
    notes = []
    for label, figures in zip(args.labels, (before, after)):
        for path in figures["missing_inputs"]:
            notes.append(f"{label}: no {path}.")
        power_figures = figures["power"]
        if "missing" not in power_figures and (power_figures["windows"] != "whole"
                                               or power_figures["parasitics"] != "extracted"):
            notes.append(f"{label}: power with {power_figures['parasitics']} parasitics, "
                         f"{power_figures['windows']} windows.")
    if notes:
        text += "\n" + "\n".join(notes) + "\n"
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
    measuring = commands.add_parser("measure", help="figures of one build, as JSON")
    measuring.add_argument("--build", default="build", help="build folder")
    measuring.add_argument("--def", dest="def_file", help="layout to count (default: the build's final DEF)")
    measuring.add_argument("--own", help="folder of the own checks' logs (default: BUILD/own)")
    measuring.add_argument("--out", default="build/flow/reports/layout_figures.json")
    comparing = commands.add_parser("compare", help="before-and-after table of two JSON files, as RST")
    comparing.add_argument("before")
    comparing.add_argument("after")
    comparing.add_argument("--labels", nargs=2, default=["before", "after"], metavar=("BEFORE", "AFTER"))
    comparing.add_argument("--out", help="RST file (default: standard output)")
    args = parser.parse_args()
    return run_check(NAME, lambda: measure(args) if args.command == "measure" else compare(args))


if __name__ == "__main__":
    sys.exit(main())
