#!/usr/bin/env python3
"""Size of the block by unit, from synthesis to the routed DEF, written as a reStructuredText page."""

import argparse
import collections
import hashlib
import json
import os
import re
import subprocess
import sys
import textwrap

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "own"))
from netlist import CheckError, PHYSICAL_KINDS, leave_out_spares, read_def, read_lef, read_verilog  # noqa: E402

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))

# The plan's unit estimates (Turrachersee-DNR architecture, section Units), in cells. A lane's
# estimate holds for each lane.
PLAN_UNITS = [
    ("ingress", r"u_ingress$", 2500),
    ("temporal", r"u_temporal$", 19000),
    ("variance", r"u_variance$", 3500),
    ("buffer controller", r"u_buffer_ctrl$", 2000),
    ("window", r"u_window$", 3000),
    ("sequencer", r"u_sequencer$", 1500),
    ("lane", r"g_lane\[(\d+)\]$", 6000),
    ("normalizer", r"u_normalize$", 5000),
    ("egress", r"u_egress$", 1500),
    ("ring node", r"u_ring_node$", 1500),
    ("wrappers", r"u_mem_\w+$|u_\w+_reset_sync$", 500),
    ("top level", r"\(top\)$", None),
]
UNIT_PHRASES = {"temporal": "the temporal unit", "variance": "the variance unit", "ingress": "ingress",
                "egress": "egress"}
PLAN_HOLD = 2800
PLAN_TREE_AND_REPAIR = 3000
REQUIRED_CELLS = 50000

# cells that the flow adds, by name, and tie cells by master
FLOW_KINDS = [
    ("hold buffers", "``hold*``", r"hold\d+$"),
    ("timing repair", "``rebuffer*``, ``remap*``", r"(rebuffer|remap)\d+$"),
    ("slew and load repair", "``load_slew*``", r"load_slew\d+$"),
    ("clock tree", "``clkbuf*``, ``sram_clock*``, ``clock_mend*``", r"(clkbuf_|sram_clock_|clock_mend)"),
    ("SRAM lead delay buffers", "``sram_lead_delay*``", r"sram_lead_delay"),
    ("scan enable tree", "``scan_en_buffer_*``", r"scan_en_buffer_"),
    ("port buffers", "``input*``, ``output*``", r"(input|output)\d+$"),
]
TIE_KIND = ("tie cells", "masters ``TIE*``")
OTHER_KIND = ("other", "")

# cell kinds by master
CELL_KINDS = [
    ("registers", r"(DFF|SDF)"),
    ("clock gates", r"ICG"),
    ("adder cells (MAJ, XOR, XNOR)", r"(MAJ|XOR|XNOR|FA|HA)"),
    ("AND-OR cells (AO, OA, AOI, OAI)", r"(AO|OA)"),
    ("simple gates", r"(AND|OR|NAND|NOR)"),
    ("inverters and buffers", r"(INV|BUF|HB)"),
    ("tie cells", r"TIE"),
]

# The temporal unit's logic by the register that it feeds, with the operators of the RTL that
# write that register and their count of general products. A cell that feeds several rows goes to
# the first.
TEMPORAL_ROWS = [
    ("resample products", "16 products of 11 x 18 bits, 4 of 11 x 32", r"s10_(pair|m2_pair)", 20),
    ("blend", "8 products of 11 x 18 bits, 2 of 11 x 32", r"s12_blend", 10),
    ("normal dot products", "12 signed products of 10 x 10 bits", r"s1_dot", 12),
    ("renormalized weights", "4 products of 11 x 21 bits", r"s9_norm", 4),
    ("bilinear weights", "4 products of 11 x 11 bits", r"s1_weight", 4),
    ("depth tolerance", "1 product of 10 x 40 bits", r"s2_tolerance", 1),
    ("luminance and its square", "3 constant products, 1 of 18 x 18", r"s2_luminance|s11_now_m2", 1),
    ("depth test", "4 differences of 43 bits, 4 comparisons of 51", r"s2_distance|s3_tap_valid", 0),
    ("FP16 depth to fixed point", "5 conversions to 42 bits", r"s1_tap_depth|s1_depth|s1_magnitude", 0),
    ("FP16 to fixed point", "23 conversions to 18 or 32 bits", r"s9_fixed|s9_m2|s1_now", 0),
    ("fixed point to FP16", "5 conversions with rounding", r"s13_half", 0),
    ("resample sums", "5 sums with saturation", r"s11_history", 0),
    ("reciprocal of the weight sum", "table and two refinement steps", r"u_reciprocal\.", 0),
    ("tap tests, length and alpha", "weight sum, longest history",
     r"s[12]_allowed|s5_wait|threshold|s4_sum|s4_longest|s5_length|s5_alpha", 0),
    ("word packing and control", "", r"word_|valid|s\d+_slot|s\d+_frame", 0),
]
COPY_ROW = "carried fields"
OTHER_ROW = "other"
CONTROL_ROW = "word packing and control"

# registers in the SRAM channels
CHANNEL_REGISTER = re.compile(r"u_buffer_ctrl\.(g_channel\[\d+\]\.)?channel_")


def fail(message):
    raise CheckError(message)


def sha256(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def source_commit(sources):
    """The checkout's commit, whose layout sources must match the work tree."""
    def git(*words):
        result = subprocess.run(["git", *words], cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True)
        if result.returncode != 0:
            fail(f"git {' '.join(words[:2])} failed: {result.stdout.strip()}")
        return result.stdout.strip()

    changed = git("status", "--porcelain", "--", *sources)
    if changed:
        fail(f"the layout's sources differ from commit {git('rev-parse', '--short', 'HEAD')}: "
             f"{changed.splitlines()[0]}")
    return git("rev-parse", "--short", "HEAD")


def unit_of(name):
    return name.split(".")[0] if "." in name else "(top)"


def kind_of(master, kinds):
    for label, pattern in kinds:
        if re.match(pattern, master):
            return label
    return "other gates"


def is_register(master):
    return re.match(r"(DFF|SDF)", master) is not None


# synthesis

def read_units(path):
    try:
        with open(path) as source:
            figures = json.load(source)
    except FileNotFoundError:
        fail(f"missing file {path}")
    except json.JSONDecodeError as error:
        fail(f"{path} does not parse: {error}")
    units = figures.get("units")
    totals = figures.get("totals")
    if not isinstance(units, dict) or not isinstance(totals, dict):
        fail(f"{path} has no units or totals")
    return units, totals


def plan_rows(units):
    """Each unit of the synthesis figures in the row of its plan estimate; every row must be there."""
    rows = []
    assigned = set()
    for label, pattern, estimate in PLAN_UNITS:
        members = sorted((name for name in units if re.match(pattern, name)),
                         key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])
        if not members:
            fail(f"no synthesis figures for unit {label} ({pattern.rstrip('$')})")
        if label == "lane":
            for name in members:
                rows.append((f"lane {re.match(pattern, name).group(1)}", [name], estimate))
        else:
            rows.append((label, members, estimate))
        assigned.update(members)
    for name in units:
        if name not in assigned:
            fail(f"unit {name} of the synthesis figures fits no row of the plan")
    return rows


def check_synthesis(units, totals, netlist, masters, path):
    """The unit figures must be those of the netlist, unit by unit."""
    counted = collections.defaultdict(collections.Counter)
    macros = 0
    for name, master in netlist.instances.items():
        if master not in masters:
            fail(f"{path}: no LEF for {master}")
        if masters[master].kind == "BLOCK":
            macros += 1
            continue
        unit = counted[unit_of(name)]
        unit["cells"] += 1
        unit["registers"] += is_register(master)
        unit["clock gates"] += master.startswith("ICG")
    for unit, figures in counted.items():
        if unit not in units:
            fail(f"the netlist has {figures['cells']} cells in unit {unit}, which the synthesis figures lack")
        for key in ("cells", "registers"):
            if units[unit].get(key) != figures[key]:
                fail(f"unit {unit}: {units[unit].get(key)} {key} in the synthesis figures, {figures[key]} in "
                     f"the netlist")
    for unit in units:
        if unit not in counted:
            fail(f"unit {unit} of the synthesis figures has no cell in the netlist")
    for key in ("cells", "registers"):
        summed = sum(figures[key] for figures in units.values())
        if summed != totals.get(key):
            fail(f"the units add up to {summed} {key}, the synthesis total is {totals.get(key)}")
    if macros != totals.get("macros"):
        fail(f"the netlist has {macros} macros, the synthesis figures {totals.get('macros')}")
    return counted


# layout

def declared_components(path):
    with open(path, errors="replace") as source:
        for line in source:
            words = line.split()
            if words[:1] == ["COMPONENTS"]:
                return int(words[1])
    fail(f"{path} has no COMPONENTS section")


def classify_layout(layout, netlist, masters, path, macros_expected):
    """Placed cells as synthesized cells kept by name, or cells the flow added, by kind."""
    declared = declared_components(path)
    if declared != len(layout.instances):
        fail(f"{path}: its COMPONENTS header gives {declared} cells, {len(layout.instances)} are listed")
    spares = len(leave_out_spares(layout, masters))
    rules = [(label, names, re.compile(pattern)) for label, names, pattern in FLOW_KINDS]
    physical = 0
    macros = 0
    kept = collections.Counter()
    register_area = {"synthesized": 0.0, "placed": 0.0}
    added = collections.OrderedDict((label, []) for label, _, _ in FLOW_KINDS)
    added[TIE_KIND[0]] = []
    added[OTHER_KIND[0]] = []
    for name, master in layout.instances.items():
        if master not in masters:
            fail(f"{path}: no LEF for {master}")
        kind = masters[master].kind
        if kind in PHYSICAL_KINDS:
            physical += 1
        elif kind == "BLOCK":
            macros += 1
        elif name in netlist.instances:
            kept[unit_of(name)] += 1
            if is_register(master):
                register_area["synthesized"] += masters[netlist.instances[name]].area
                register_area["placed"] += masters[master].area
        else:
            label = next((label for label, _, rule in rules if rule.match(name)), None)
            if label is None:
                label = TIE_KIND[0] if master.startswith("TIE") else OTHER_KIND[0]
            added[label].append(name)
    if macros != macros_expected:
        fail(f"{path} holds {macros} macros, the synthesis {macros_expected}")
    placed = len(layout.instances) - physical - macros
    if sum(kept.values()) + sum(len(names) for names in added.values()) != placed:
        fail(f"{path}: kept and added cells do not add up to the {placed} placed")
    synthesized = len(netlist.instances) - macros_expected
    if sum(kept.values()) < 0.9 * synthesized:
        fail(f"{path} keeps only {sum(kept.values())} of the {synthesized} synthesized cells by name; "
             "it is not the layout of this netlist")
    removed = [name for name, master in netlist.instances.items()
               if name not in layout.instances and masters[master].kind != "BLOCK"]
    if synthesized - len(removed) != sum(kept.values()):
        fail(f"{path}: {synthesized} synthesized cells less {len(removed)} removed is not the "
             f"{sum(kept.values())} kept")
    return {"declared": declared, "physical": physical, "spares": spares, "placed": placed, "kept": kept,
            "added": added, "removed": removed, "register_area": register_area}


def hold_ends(layout, masters, holds):
    """Each hold buffer by the inputs at the end of its chain: scan, data or SRAM."""
    hold_set = set(holds)
    drives = {}
    for net, pins in layout.nets.items():
        source = [instance for instance, pin in pins if instance in hold_set
                  and masters[layout.instances[instance]].directions.get(pin) == "OUTPUT"]
        if source:
            drives[source[0]] = [(instance, pin) for instance, pin in pins if instance != source[0]]

    ends = {}

    def end_kinds(hold):
        if hold in ends:
            return ends[hold]
        ends[hold] = set()
        kinds = set()
        for instance, pin in drives.get(hold, []):
            if instance in hold_set:
                kinds |= end_kinds(instance)
            elif instance == "PIN":
                kinds.add("data")
            elif masters[layout.instances[instance]].kind == "BLOCK":
                kinds.add("sram")
            elif layout.instances[instance].startswith("SDF") and pin == "SI":
                kinds.add("scan")
            else:
                kinds.add("data")
        ends[hold] = kinds
        return kinds

    sys.setrecursionlimit(max(sys.getrecursionlimit(), 4 * len(holds) + 1000))
    counts = collections.Counter()
    for hold in holds:
        if hold not in drives:
            fail(f"hold buffer {hold} drives no net")
        kinds = end_kinds(hold)
        if "sram" in kinds:
            counts["SRAM inputs"] += 1
        elif kinds == {"scan"}:
            counts["scan inputs only"] += 1
        elif kinds == {"data"}:
            counts["functional inputs only"] += 1
        elif kinds == {"scan", "data"}:
            counts["both"] += 1
        else:
            fail(f"hold buffer {hold} ends at nothing")
    return counts


# logic cones

def drivers_of(netlist, masters):
    drivers = {}
    for name, pins in netlist.connections.items():
        directions = masters[netlist.instances[name]].directions
        for pin, net in pins.items():
            if directions.get(pin) == "OUTPUT":
                drivers[net] = name
    return drivers


def is_boundary(master, masters):
    return is_register(master) or master.startswith("ICG") or masters[master].kind == "BLOCK"


def cone_owners(netlist, masters, drivers, ends):
    """For each logic cell, the ends (register or clock gate names) whose input cones hold it."""
    owners = collections.defaultdict(set)
    for end, nets in ends.items():
        seen = set()
        stack = list(nets)
        while stack:
            cell = drivers.get(stack.pop())
            if cell is None or cell in seen:
                continue
            master = netlist.instances[cell]
            if is_boundary(master, masters):
                continue
            seen.add(cell)
            owners[cell].add(end)
            directions = masters[master].directions
            stack.extend(net for pin, net in netlist.connections[cell].items() if directions.get(pin) != "OUTPUT")
    return owners


def carried(netlist, drivers, register):
    """True when a register's D comes from one register through inverters or buffers only."""
    net = netlist.connections[register].get("D")
    for _ in range(4):
        cell = drivers.get(net)
        if cell is None:
            return False
        master = netlist.instances[cell]
        if is_register(master):
            return True
        if not re.match(r"(INV|BUF|HB)", master):
            return False
        net = netlist.connections[cell].get("A")
    return False


def temporal_breakdown(netlist, masters, drivers):
    unit = "u_temporal."
    cells = [name for name in netlist.instances if name.startswith(unit)]
    registers = [name for name in cells if is_register(netlist.instances[name])]
    gates = [name for name in cells if netlist.instances[name].startswith("ICG")]
    copies = {name for name in registers if carried(netlist, drivers, name)}
    rules = [(label, re.compile(pattern)) for label, _, pattern, _ in TEMPORAL_ROWS]

    def row_of(register):
        local = register[len(unit):]
        return next((label for label, rule in rules if rule.match(local)), OTHER_ROW)

    ends = {name: [netlist.connections[name]["D"]] for name in registers}
    ends.update({name: [net for pin, net in netlist.connections[name].items() if pin == "ENA"] for name in gates})
    owners = cone_owners(netlist, masters, drivers, ends)
    order = [label for label, _, _, _ in TEMPORAL_ROWS] + [COPY_ROW, OTHER_ROW]

    figures = {label: collections.Counter() for label in order}
    others = collections.Counter()
    for name in registers:
        label = COPY_ROW if name in copies else row_of(name)
        figures[label]["registers"] += 1
        if label == OTHER_ROW:
            others[re.sub(r"\[\d+\]|\$.*", "", name[len(unit):])] += 1
    for name in cells:
        master = netlist.instances[name]
        if is_boundary(master, masters):
            continue
        computed = [end for end in owners.get(name, ()) if end not in copies and end not in gates]
        if computed:
            label = min((row_of(end) for end in computed), key=order.index)
        elif owners.get(name) and all(end in copies for end in owners[name]):
            label = COPY_ROW
        else:
            label = CONTROL_ROW
        figures[label]["logic"] += 1
    kinds = collections.Counter(kind_of(netlist.instances[name], CELL_KINDS) for name in cells)
    wait = sum(1 for name in copies if re.match(r"s[4-8]_wait", name[len(unit):]))
    return {"cells": len(cells), "registers": len(registers), "gates": len(gates), "copies": len(copies),
            "wait": wait, "rows": figures, "order": order, "others": others, "kinds": kinds}


def channel_figures(netlist, masters, drivers):
    registers = [name for name, master in netlist.instances.items()
                 if is_register(master) and CHANNEL_REGISTER.match(name)]
    if not registers:
        fail("the netlist has no SRAM channel registers (u_buffer_ctrl.channel_*)")
    register_set = set(registers)
    ends = {name: [netlist.connections[name]["D"]] for name in registers}
    owners = cone_owners(netlist, masters, drivers, ends)
    only = sum(1 for cell, ends in owners.items() if ends <= register_set)
    return {"registers": len(registers), "logic": only}


# page

def table(headers, rows):
    cells = [headers] + rows
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip()
    return "\n".join([rule, line(headers), rule] + [line(row) for row in rows] + [rule])


def reflow(page):
    """Fill each plain paragraph to 100 columns, leaving tables, headings and comments as written."""
    blocks = []
    for block in page.split("\n\n"):
        lines = block.strip("\n").splitlines()
        plain = lines and not any(line.startswith(("=", "..", " ")) for line in lines)
        blocks.append(textwrap.fill(" ".join(lines), 100, break_on_hyphens=False,
                                    break_long_words=False) if plain else block.strip("\n"))
    return "\n\n".join(blocks) + "\n"


def number(value):
    return f"{value:,}"


def signed(value):
    return f"{value:+,}"


def percent(part, whole):
    return f"{100 * part / whole:.1f}%"


def words(value):
    names = ("zero", "one", "two", "three", "four", "five", "six", "seven", "eight", "nine", "ten")
    return names[value] if 0 <= value < len(names) else number(value)


def write_page(path, facts):
    units = facts["units"]
    rows = facts["rows"]
    synthesis = facts["synthesis"]
    layout = facts["layout"]
    temporal = facts["temporal"]
    totals = facts["totals"]
    holds = facts["holds"]
    channel = facts["channel"]
    lanes = len([label for label, _, _ in rows if label.startswith("lane ")])
    synthesized = totals["cells"]
    placed = layout["placed"]
    kept_total = sum(layout["kept"].values())
    added = {label: len(names) for label, names in layout["added"].items()}
    added_total = sum(added.values())
    removed = len(layout["removed"])
    plan_units = sum(estimate for _, _, estimate in rows if estimate)
    plan_total = plan_units + PLAN_HOLD + PLAN_TREE_AND_REPAIR

    def cells_of(label, key="cells"):
        members = next(members for name, members, _ in rows if name == label)
        return sum(units[name][key] for name in members)

    def estimate_of(label):
        return next(estimate for name, _, estimate in rows if name == label)

    spare_text = f", the {number(layout['spares'])} spare cells" if layout["spares"] else ""
    sections = []
    sections.append(f"""\
.. Generated by scripts/size_report.py (make size-report) from the synthesized netlist and the final
   DEF. Edit the script, not this page.

====
Size
====

``dnr_tile`` is built with {words(lanes)} lanes. Synthesis gives {number(synthesized)} standard cells
({number(totals['registers'])} registers) in {totals['cell_area_um2']:,.0f} um2, and the routed block
places {number(placed)} standard cells beside its {words(totals['macros'])} SRAM macros. The
requirements estimate about {number(REQUIRED_CELLS)} placed cells. Every figure on this page belongs
to the layout of commit {facts['commit']} (final DEF ``{facts['def_hash'][:12]}``, synthesized netlist
``{facts['netlist_hash'][:12]}``). Cell counts leave out the macros{spare_text} and the
{number(layout['physical'])} tap, filler and decap cells.
""")

    # synthesized cells by unit
    unit_rows = []
    for label, members, estimate in rows:
        cells = sum(units[name]["cells"] for name in members)
        registers = sum(units[name]["registers"] for name in members)
        gates = sum(synthesis[name]["clock gates"] for name in members)
        unit_rows.append([label, number(estimate) if estimate else "", number(cells), number(registers),
                          number(gates), number(cells - registers - gates),
                          f"{sum(units[name]['area_um2'] for name in members):,.1f}",
                          number(sum(layout["kept"][name] for name in members))])
    all_gates = sum(figures["clock gates"] for figures in synthesis.values())
    unit_rows.append(["total", number(plan_units), number(synthesized), number(totals["registers"]),
                      number(all_gates), number(synthesized - totals["registers"] - all_gates),
                      f"{totals['cell_area_um2']:,.1f}", number(kept_total)])
    removed_kinds = collections.Counter(kind_of(facts["netlist_masters"][name], CELL_KINDS)
                                        for name in layout["removed"])
    removed_parts = [f"{number(count)} {label.split(' (')[0]}" for label, count in removed_kinds.most_common(3)]
    removed_text = ", ".join(removed_parts[:-1]) + " and " + removed_parts[-1] if len(removed_parts) > 1 \
        else "".join(removed_parts)
    sections.append(f"""\
Synthesized cells by unit
=========================

The plan column holds the plan's estimate of each unit (Turrachersee-DNR architecture, section
Units). The wrappers row holds the eight SRAM wrappers and the two reset synchronizers, and the top
level row the logic of the block's own module. Registers are the flops, clock gates the ICG cells
(inferred for load enables or placed by the clock gate wrapper), and logic the rest. The placed column counts the unit's
synthesized cells that the final DEF still holds under their own names.

{table(["unit", "plan", "cells", "registers", "clock gates", "logic", "area (um2)", "placed"], unit_rows)}

The flow took out {number(removed)} synthesized cells, among them {removed_text}. Some were
buffers and inverters that it removed, others gates that it replaced, for example by the
``remap*`` cells below.
""")

    # cells the flow adds
    flow_rows = [["synthesized cells still placed", "", number(kept_total)]]
    names = {label: names for label, names, _ in FLOW_KINDS}
    names[TIE_KIND[0]] = TIE_KIND[1]
    names[OTHER_KIND[0]] = OTHER_KIND[1]
    for label, count in added.items():
        if label == OTHER_KIND[0] and not count:
            continue
        flow_rows.append([label, names[label], number(count)])
    flow_rows.append(["placed", "", number(placed)])
    hold_rows = [[label, number(holds.get(label, 0))] for label in
                 ("scan inputs only", "functional inputs only", "both", "SRAM inputs")]
    hold_rows.append(["total", number(added["hold buffers"])])
    other_names = sorted(layout["added"][OTHER_KIND[0]])[:5]
    other_text = (f" The other row holds cells such as {', '.join(f'``{name}``' for name in other_names)}."
                  if other_names else "")
    sections.append(f"""\
Cells that the flow adds
========================

Every placed cell that the synthesized netlist does not hold by name was added by the flow, and its
name tells which step inserted it. Scan adds no cell of its own, because each flop is swapped for its
scan twin one for one, but the scan enable gets a buffer tree. The scan flops do take more room, as
placed {layout['register_area']['placed']:,.0f} um2 against {layout['register_area']['synthesized']:,.0f} um2
for the synthesized flops. The tie cells replace the synthesized
ones with a tie cell near each load.{other_text}

{table(["cells", "names", "count"], flow_rows)}

The flow added {number(added_total)} cells and took out {number(removed)}, so the block grew by
{number(added_total - removed)} cells from synthesis to the routed layout.

Hold buffers are counted by the inputs at the end of their chain, so a buffer that drives another
hold buffer counts with the one it drives. Scan inputs are the SI pins of the scan flops, which only
the shift path uses. Functional inputs are the data pins of flops and the logic in front of them.

{table(["hold buffers ending at", "count"], hold_rows)}
""")

    # estimate against the layout
    temporal_cells = cells_of("temporal")
    lane_labels = [label for label, _, _ in rows if label.startswith("lane ")]
    lane_cells = sum(cells_of(label) for label in lane_labels)
    lane_plan = sum(estimate_of(label) for label in lane_labels)
    other_plan = plan_units - estimate_of("temporal") - lane_plan
    other_cells = synthesized - temporal_cells - lane_cells
    flow_other = added_total - removed - added["hold buffers"]
    excess = placed - plan_total
    synthesis_excess = synthesized - plan_units
    compare_rows = [
        ["temporal unit", number(estimate_of("temporal")), number(temporal_cells),
         signed(temporal_cells - estimate_of("temporal"))],
        ["lanes", number(lane_plan), number(lane_cells), signed(lane_cells - lane_plan)],
        ["other units", number(other_plan), number(other_cells), signed(other_cells - other_plan)],
        ["hold buffers", number(PLAN_HOLD), number(added["hold buffers"]), signed(added["hold buffers"] - PLAN_HOLD)],
        ["other flow cells, less those taken out", number(PLAN_TREE_AND_REPAIR), number(flow_other),
         signed(flow_other - PLAN_TREE_AND_REPAIR)],
        ["placed", number(plan_total), number(placed), signed(excess)],
    ]
    over = sorted(((label, cells_of(label) - estimate) for label, _, estimate in rows
                   if estimate and label != "temporal" and not label.startswith("lane ")), key=lambda item: -item[1])
    over_parts = [f"{UNIT_PHRASES.get(label, 'the ' + label)} ({signed(value)})" for label, value in over[:3]]
    over_text = ", ".join(over_parts[:-1]) + " and " + over_parts[-1]
    buffer_over = cells_of("buffer controller") - estimate_of("buffer controller")
    scan_cells = added["scan enable tree"] + holds.get("scan inputs only", 0)
    repair_cells = added["timing repair"] + added["slew and load repair"]
    sram_holds = holds.get("SRAM inputs", 0)
    sram_text = ("no SRAM input has a hold buffer" if not sram_holds
                 else f"{number(sram_holds)} hold buffers end at SRAM inputs")
    if lanes == 2:
        chosen = (f",\nand two lanes were chosen at the first synthesis as the count nearest\n"
                  f"{number(REQUIRED_CELLS)}")
    else:
        chosen = (f".\nFour lanes are what the requirements plan for 24 tiles at 2560 x 1440 and 60 frames a\n"
                  f"second")
    sections.append(f"""\
Where the size parts from the estimate
======================================

The requirements estimate about {number(REQUIRED_CELLS)} placed cells. The plan estimated each unit
from its operators and added {number(PLAN_HOLD)} hold buffers and {number(PLAN_TREE_AND_REPAIR)}
cells of clock tree and repair. With {words(lanes)} lanes its lines add up to {number(plan_total)}{chosen}. The routed block holds {number(placed)} cells, {number(excess)} more than
the plan. Of these, {number(synthesis_excess)} ({percent(synthesis_excess, excess)}) are synthesized
cells above the unit estimates, because the RTL synthesizes to {synthesized / plan_units:.1f} times
the plan's units, and {number(excess - synthesis_excess)} are cells that the flow adds beyond the
plan's allowance.

{table(["part", "plan", "routed", "difference"], compare_rows)}

The temporal unit alone is {number(temporal_cells - estimate_of("temporal"))} cells above its
estimate (see below), the lanes together {number(lane_cells - lane_plan)}, and then come
{over_text}.

The README puts the excess on full scan, the SRAM channel registers and the repair buffers. The
figures bear that out for the flow's share only. Full scan costs {number(added['scan enable tree'])}
scan enable buffers and the {number(holds.get('scan inputs only', 0))} hold buffers that pad shift
paths alone, and {number(holds.get('both', 0))} more sit on paths that also end at a functional
input. Timing repair adds {number(added['timing repair'])} cells and slew and load repair
{number(added['slew and load repair'])}. Together that is {number(scan_cells + repair_cells)} of the
{number(added_total)} cells that the flow adds. The SRAM channel registers belong to synthesis. They
are {number(channel['registers'])} registers (write data, address and enables of every macro) with
{number(channel['logic'])} logic cells that feed only them, inside the buffer controller, which is
{number(buffer_over)} cells above its estimate. Their hold is met by the SRAM clock lead with
{number(added['SRAM lead delay buffers'])} lead delay buffers, and {sram_text}. Most of the excess is
therefore synthesized logic in the other units, {number(synthesis_excess - buffer_over)} cells, which
none of the three causes touches, and the temporal unit leads it.
""")

    # temporal unit
    unit_cells = temporal["cells"]
    operator_rows = []
    for label in temporal["order"]:
        figures = temporal["rows"][label]
        if label == OTHER_ROW and not figures:
            continue
        operators = next((text for name, text, _, _ in TEMPORAL_ROWS if name == label), "")
        if label == COPY_ROW:
            operators = "copies of an earlier stage's field"
        cells = figures["registers"] + figures["logic"]
        operator_rows.append([label, operators, number(figures["registers"]), number(figures["logic"]),
                              number(cells), percent(cells, unit_cells)])
    operator_rows.append(["clock gates", "", "", "", number(temporal["gates"]), percent(temporal["gates"], unit_cells)])
    operator_rows.append(["total", "", number(temporal["registers"]),
                          number(unit_cells - temporal["registers"] - temporal["gates"]), number(unit_cells),
                          "100.0%"])

    def row_cells(label):
        return temporal["rows"][label]["registers"] + temporal["rows"][label]["logic"]

    product_labels = [label for label, _, _, products in TEMPORAL_ROWS if products]
    products = sum(products for _, _, _, products in TEMPORAL_ROWS)
    product_cells = sum(row_cells(label) for label in product_labels)
    depth_cells = sum(row_cells(label) for label in ("depth test", "FP16 depth to fixed point", "depth tolerance"))
    copy_cells = row_cells(COPY_ROW)
    others = temporal["others"]
    other_note = (" The other row holds registers that no row names: "
                  + ", ".join(f"``{name}`` ({count})" for name, count in others.most_common(5)) + ".") if others else ""
    kinds = temporal["kinds"]
    block_kinds = facts["block_kinds"]
    kind_labels = [label for label, _ in CELL_KINDS] + ["other gates"]
    kind_rows = [[label, number(kinds[label]), number(block_kinds[label] - kinds[label]),
                  percent(kinds[label], block_kinds[label])] for label in kind_labels if block_kinds[label]]
    kind_rows.append(["total", number(unit_cells), number(synthesized - unit_cells),
                      percent(unit_cells, synthesized)])
    arithmetic = kinds["adder cells (MAJ, XOR, XNOR)"] + kinds["AND-OR cells (AO, OA, AOI, OAI)"]
    logic = unit_cells - temporal["registers"] - temporal["gates"]
    title = f"Why the temporal unit is {100 * unit_cells / synthesized:.0f}% of the synthesized cells"
    sections.append(f"""\
{title}
{"=" * len(title)}

The temporal unit synthesizes to {number(unit_cells)} cells, {percent(unit_cells, synthesized)} of
the block, against {number(estimate_of("temporal"))} in the plan. It takes one pixel a cycle through
thirteen stages. For every pixel it tests four history taps, resamples their five channels (colour,
m1 and m2) with renormalized bilinear weights and blends them with the current pixel, so every
operator is built for each tap and channel and none is shared. A lane, by comparison, takes one tap
a cycle.

The table below takes each logic cell to the register that it feeds, and each register to the
operators of the RTL that write it. Registers that only copy a field of an earlier stage, and the
cells in front of them, are counted as carried fields.{other_note}

{table(["part", "operators in the RTL", "registers", "logic", "cells", "share"], operator_rows)}

Three things make the unit large. First, the operator count: the {words(len(product_labels))}
product rows hold {products} general products and take {number(product_cells)} cells
({percent(product_cells, unit_cells)}), with the sums that they feed. Second, the exact depth test.
Depths leave FP16 as 42-bit fixed point so that the relative tolerance holds exactly, which makes
the tolerance product 10 x 40 bits, and the conversions, distances, comparisons and that product
take {number(depth_cells)} cells. Third, the carried fields. Of the {number(temporal['registers'])}
registers, {number(temporal['copies'])} only copy a field, {number(temporal['wait'])} of them the
taps and the pixel while the reciprocal is formed (stages 4 to 8). Each flop must have a scan twin,
which leaves flops with an inverted output only, and synthesis keeps every register's polarity, so a
carried bit costs an inverter besides its flop. Carried fields take {number(copy_cells)} cells
({percent(copy_cells, unit_cells)}).

By cell kind, the adder cells (MAJ for carries, XOR and XNOR for sums, since the kit's full and half
adders are not used) and the AND-OR cells make up {number(arithmetic)} of the unit's
{number(logic)} logic cells:

{table(["cell kind", "temporal", "rest of the block", "temporal share"], kind_rows)}
""")

    sections.append("""\
Regenerating this page
======================

``make size-report`` rewrites this page from the synthesized netlist, its unit figures and the
final DEF. It fails when the unit figures lack a unit of the plan or disagree with the netlist, when
the DEF lists another number of cells than its header gives, or when its cells do not add up to the
placed count. ``make size-report-bad`` shows it failing on unit figures without the sequencer and
on a DEF that lacks one of its cells.
""")
    with open(path, "w") as page:
        page.write(reflow("\n".join(sections)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--units", default="build/flow/synth/units.json")
    parser.add_argument("--netlist", default="build/flow/synth/dnr_tile.v")
    parser.add_argument("--def", dest="def_file", default="build/flow/final/dnr_tile.def")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--sources", nargs="+", required=True, help="files and folders the layout is built from")
    parser.add_argument("--out", default="doc/size.rst")
    args = parser.parse_args()

    try:
        paths = {name: os.path.join(ROOT, value) for name, value in
                 (("units", args.units), ("netlist", args.netlist), ("def", args.def_file))}
        commit = source_commit(args.sources)
        units, totals = read_units(paths["units"])
        rows = plan_rows(units)

        masters = read_lef(args.lef)
        netlist = read_verilog(paths["netlist"])
        synthesis = check_synthesis(units, totals, netlist, masters, args.netlist)
        layout_design = read_def(paths["def"])
        layout = classify_layout(layout_design, netlist, masters, args.def_file, totals["macros"])
        holds = hold_ends(layout_design, masters, layout["added"]["hold buffers"])
        for unit, count in layout["kept"].items():
            if unit not in units:
                fail(f"{args.def_file} places {count} cells of unit {unit}, which the synthesis figures lack")
            if count > units[unit]["cells"]:
                fail(f"{args.def_file} places {count} synthesized cells of unit {unit}, which has "
                     f"{units[unit]['cells']}")

        drivers = drivers_of(netlist, masters)
        temporal = temporal_breakdown(netlist, masters, drivers)
        if sum(sum(figures.values()) for figures in temporal["rows"].values()) + temporal["gates"] \
                != units["u_temporal"]["cells"]:
            fail("the temporal unit's rows do not add up to its cells")
        block_kinds = collections.Counter(kind_of(master, CELL_KINDS) for master in netlist.instances.values()
                                          if masters[master].kind != "BLOCK")
        facts = {"commit": commit, "def_hash": sha256(paths["def"]), "netlist_hash": sha256(paths["netlist"]),
                 "units": units, "totals": totals, "rows": rows, "synthesis": synthesis, "layout": layout,
                 "holds": holds, "temporal": temporal, "block_kinds": block_kinds,
                 "channel": channel_figures(netlist, masters, drivers),
                 "netlist_masters": netlist.instances}
        write_page(os.path.join(ROOT, args.out), facts)
    except CheckError as error:
        print(f"FAIL size report: {error}")
        return 1
    print(f"PASS size report: {totals['cells']} synthesized, {layout['placed']} placed "
          f"({sum(len(names) for names in layout['added'].values())} added, {len(layout['removed'])} removed); "
          f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
