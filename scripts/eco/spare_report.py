#!/usr/bin/env python3
"""Spare cells of an ECO layout: islands and types, their reach, their leakage and the ECO's other cells."""

import argparse
import collections
import gzip
import hashlib
import itertools
import json
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "own"))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

from netlist import CheckError, Design, Master, spare_cells  # noqa: E402
from power_ratios import LEFS, corner_libraries  # noqa: E402
from power_summary import reflow, table  # noqa: E402

NAME = "spare report"
ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
TCL = os.path.join(ROOT, "scripts", "eco", "spare_report.tcl")

# cells of one island, all RVT
MIX = {"INVx2": 2, "BUFx2": 2, "NAND2x1": 2, "NOR2x1": 2, "AOI22x1": 1, "OAI22x1": 1, "XOR2x1": 1,
       "SDFHx1": 1, "TIEHIx1": 1, "TIELOx1": 1}
ISLAND_MIX = collections.Counter({f"{cell}_ASAP7_75t_R": count for cell, count in MIX.items()})
ISLAND_CELL = re.compile(r"^spare_(\d+)_([a-z0-9]+)_(\d+)$")
REVISION_TIE = re.compile(r"^spare_revision_(\d+)$")
REVISION_BITS = 4
TIE_LOW = re.compile(r"^TIELO")
TIE = re.compile(r"^TIE(HI|LO)")
PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL"}
PHYSICAL_MASTERS = re.compile(r"^(FILLER|DECAP|TAPCELL)")
REACH_UM = (25.0, 35.0)
TOLERANCE = 1e-3


class SpareError(Exception):
    """The layout's spares are not as the plan has them."""


def fail(message):
    raise SpareError(message)


def sha256(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing file {path}")
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def open_text(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing file {path}")
    return open(path, errors="replace")


# layout sessions

def layout_session(layout, settings, log, marker, timeout):
    try:
        result = subprocess.run(layout + [TCL], cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, errors="replace", timeout=timeout, env={**os.environ, **settings})
    except subprocess.TimeoutExpired:
        raise CheckError(f"the layout session ran past {timeout} s (log {log})")
    with open(log, "w") as log_file:
        log_file.write(result.stdout)
    if result.returncode != 0 or marker not in result.stdout:
        errors = [line.strip() for line in result.stdout.splitlines() if re.search(r"\bERROR\b|^Error", line)]
        reason = f": {errors[0]}" if errors else ""
        raise CheckError(f"the layout session failed (log {log}){reason}")


def layout_settings(args):
    if args.odb:
        return {"DB": os.path.abspath(args.odb)}
    return {"DEF": os.path.abspath(args.def_file), "LEFS": " ".join(os.path.abspath(lef) for lef in args.lef)}


def read_cells(path):
    """Cells with master, type and centre, the spares' pins, and the members of the spares' nets."""
    dbu = None
    cells = {}
    pins = collections.defaultdict(dict)
    members = collections.defaultdict(list)
    ports = collections.defaultdict(list)
    with open_text(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] == "dbu" and len(fields) == 2:
                    dbu = int(fields[1])
                elif fields[0] == "cell" and len(fields) == 6:
                    cells[fields[1]] = (fields[2], fields[3], float(fields[4]), float(fields[5]))
                elif fields[0] == "pin" and len(fields) == 5:
                    pins[fields[1]][fields[2]] = (fields[3], None if fields[4] == "-" else fields[4])
                elif fields[0] == "member" and len(fields) == 5:
                    members[fields[1]].append((fields[2], fields[3], fields[4]))
                elif fields[0] == "port" and len(fields) == 3:
                    ports[fields[1]].append(fields[2])
                else:
                    raise ValueError
            except ValueError:
                raise CheckError(f"{path} line {number} does not parse: {line.strip()[:120]}")
    if not dbu or not cells:
        raise CheckError(f"{path} gives no database unit or no cell")
    cells = {name: (master, kind, x / dbu, y / dbu) for name, (master, kind, x, y) in cells.items()}
    return cells, pins, members, ports


# spares as planned

def cells_text(count, noun):
    return f"{count} {noun}{'' if count == 1 else 's'}"


def describe(counter):
    return ", ".join(f"{count} {name}" for name, count in sorted(counter.items()))


def check_spares(source, cells, pins, members, ports):
    """Islands and revision ties by name, each island of the plan's mix, inputs tied low, outputs open."""
    spares = sorted(name for name in cells if name.startswith("spare_"))
    if not spares:
        fail(f"{source} holds no spare cell (spare_*)")
    islands = collections.defaultdict(list)
    ties = {}
    for name in spares:
        island = ISLAND_CELL.match(name)
        tie = REVISION_TIE.match(name)
        if island:
            islands[island.group(1)].append(name)
        elif tie:
            ties[int(tie.group(1))] = name
        else:
            fail(f"spare cell {name} is named neither spare_<island>_<type>_<n> nor spare_revision_<bit>")
    if not islands:
        fail(f"{source} holds no spare island (spare_<island>_*)")

    # mix
    for index, names in sorted(islands.items()):
        held = collections.Counter(cells[name][0] for name in names)
        if held != ISLAND_MIX:
            missing, extra = ISLAND_MIX - held, held - ISLAND_MIX
            fail(f"island {index} is not of the plan's mix, it lacks {describe(missing) or 'nothing'} and "
                 f"holds {describe(extra) or 'nothing'} besides")

    # revision ties
    if sorted(ties) != list(range(REVISION_BITS)):
        fail(f"the revision ties are for bits {sorted(ties)}, not 0 to {REVISION_BITS - 1}")
    for name in ties.values():
        if not TIE.match(cells[name][0]):
            fail(f"revision tie {name} is a {cells[name][0]}, not a tie cell")

    # inputs on the island's own tie-low
    for index, names in sorted(islands.items()):
        for name in names:
            for pin, (direction, net) in sorted(pins.get(name, {}).items()):
                if direction != "INPUT":
                    continue
                if net is None:
                    fail(f"{name}/{pin} is open, not tied to its island's tie-low cell")
                drivers = [instance for instance, _, kind in members.get(net, []) if kind == "OUTPUT"]
                drivers += [f"port {port}" for port in ports.get(net, [])]
                if (len(drivers) != 1 or not drivers[0].startswith(f"spare_{index}_")
                        or not TIE_LOW.match(cells[drivers[0]][0])):
                    fail(f"{name}/{pin} is on net {net}, driven by {', '.join(drivers) or 'nothing'}, not by its "
                         f"island's tie-low cell")

    # open outputs, by the own checks' rule
    design = Design(source)
    masters = {}
    for name in spares:
        master = masters.setdefault(cells[name][0], Master(cells[name][0]))
        design.instances[name] = cells[name][0]
        design.connections[name] = {}
        for pin, (direction, net) in pins.get(name, {}).items():
            master.directions[pin] = direction
            if net:
                design.connections[name][pin] = net
    for net, entries in members.items():
        for instance, pin, _ in entries:
            if instance not in design.instances:
                design.instances[instance] = cells[instance][0]
                design.connections[instance] = {}
            design.connections[instance][pin] = net
    for net, names in ports.items():
        for port in names:
            design.port_nets[port] = net
    _, loaded = spare_cells(design, masters)
    if loaded:
        loads = []
        for name in loaded:
            for pin, (direction, net) in sorted(pins.get(name, {}).items()):
                if direction == "OUTPUT" and net:
                    loads += [f"{name}/{pin} drives {instance}/{load}" for instance, load, _ in members[net]
                              if not instance.startswith("spare_")]
                    loads += [f"{name}/{pin} drives port {port}" for port in ports.get(net, [])]
        fail(f"{cells_text(len(loaded), 'spare cell')} with a load: "
             + ("; ".join(loads[:3]) if loads else ", ".join(loaded[:3])))
    return {index: sorted(names) for index, names in islands.items()}, ties


def logic_cell(name, master, kind):
    return (kind.startswith("CORE") and kind not in PHYSICAL_TYPES and not PHYSICAL_MASTERS.match(master)
            and not name.startswith("spare_"))


def reach(cells, islands):
    """Each island's centre, and every logic cell's distance to the nearest one."""
    centres = {}
    for index, names in islands.items():
        centres[index] = (sum(cells[name][2] for name in names) / len(names),
                          sum(cells[name][3] for name in names) / len(names))
    points = list(centres.values())
    worst, worst_cell, count = -1.0, None, 0
    within = [0] * len(REACH_UM)
    limits = [limit ** 2 for limit in REACH_UM]
    for name, (master, kind, x, y) in cells.items():
        if not logic_cell(name, master, kind):
            continue
        nearest = min((x - centre_x) ** 2 + (y - centre_y) ** 2 for centre_x, centre_y in points)
        count += 1
        for position, limit in enumerate(limits):
            if nearest <= limit:
                within[position] += 1
        if nearest > worst:
            worst, worst_cell = nearest, name
    if not count:
        fail("the layout holds no logic cell")
    return centres, {"logic_cells": count, "largest_um": worst ** 0.5, "cell": worst_cell,
                     "within": {f"{limit:g}": cells_within for limit, cells_within in zip(REACH_UM, within)}}


def eco_cells(path, cells):
    names = [line.strip() for line in open_text(path) if line.strip()]
    missing = [name for name in names if name not in cells]
    if missing:
        fail(f"{path} lists {cells_text(len(missing), 'cell')} that the layout does not hold, {missing[0]} first")
    spares = [name for name in names if name.startswith("spare_")]
    if spares:
        fail(f"{path} lists spare cells, {spares[0]} first")
    if len(set(names)) != len(names):
        fail(f"{path} lists a cell twice")
    return collections.Counter(cells[name][0] for name in names)


# Liberty tables at the tied state

BRACE = re.compile(r"[{}]")
GROUP = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r'(\w+)\s*:\s*("[^"]*"|[^;\n]+?)\s*;')
PREFIXES = {"m": 1e-3, "u": 1e-6, "n": 1e-9, "p": 1e-12, "f": 1e-15, "": 1.0}
TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]]*|[01])|([!'()*&+|^]))")


def group_end(text, start):
    depth = 1
    for match in BRACE.finditer(text, start):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return match.start()
    raise CheckError("a Liberty group does not close")


def subgroups(body):
    """Groups directly inside a group's body, and the body's own attributes."""
    groups = []
    own = []
    position = 0
    for match in GROUP.finditer(body):
        if match.start() < position:
            continue
        end = group_end(body, match.end())
        groups.append((match.group(1), match.group(2).strip().strip('"'), body[match.end():end]))
        own.append(body[position:match.start()])
        position = end + 1
    own.append(body[position:])
    attributes = {key: value.strip('"') for key, value in ATTRIBUTE.findall("".join(own))}
    return groups, attributes


def parse_function(text):
    """A Liberty function as a nested tuple: ('or', ...), ('and', ...), ('xor', ...), ('not', x), name, 0 or 1."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise CheckError(f"the Liberty function '{text}' does not parse")
        tokens.append(match.group(1) or match.group(2))
        position = match.end()
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def disjunction():
        terms = [conjunction()]
        while peek() in ("+", "|"):
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else ("or", *terms)

    def conjunction():
        terms = [exclusive()]
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")", "^", "'")):
            if peek() in ("*", "&"):
                take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ("and", *terms)

    def exclusive():
        terms = [negation()]
        while peek() == "^":
            take()
            terms.append(negation())
        return terms[0] if len(terms) == 1 else ("xor", *terms)

    def negation():
        if peek() == "!":
            take()
            return ("not", negation())
        term = primary()
        while peek() == "'":
            take()
            term = ("not", term)
        return term

    def primary():
        token = take() if peek() is not None else None
        if token == "(":
            term = disjunction()
            if take() != ")":
                raise CheckError(f"the Liberty function '{text}' does not parse")
            return term
        if token in ("0", "1"):
            return int(token)
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise CheckError(f"the Liberty function '{text}' does not parse")
        return token

    term = disjunction()
    if index != len(tokens):
        raise CheckError(f"the Liberty function '{text}' does not parse")
    return term


def names_of(term):
    if isinstance(term, str):
        return {term}
    if isinstance(term, tuple):
        return set().union(*(names_of(part) for part in term[1:]))
    return set()


def evaluate(term, state):
    if isinstance(term, int):
        return bool(term)
    if isinstance(term, str):
        return state[term]
    operator, *parts = term
    values = [evaluate(part, state) for part in parts]
    if operator == "not":
        return not values[0]
    if operator == "and":
        return all(values)
    if operator == "or":
        return any(values)
    return sum(values) % 2 == 1


def liberty_models(paths, wanted):
    """Leakage tables, pin directions and functions of the wanted cells, from the first library that has each."""
    models = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"missing file {path}")
        if not wanted - models.keys():
            break
        with (gzip.open(path, "rt", errors="replace") if path.endswith(".gz") else open(path, errors="replace")) as lib:
            text = lib.read()
        unit = re.search(r'leakage_power_unit\s*:\s*"?\s*(\d+(?:\.\d+)?)\s*([munpf]?)W', text)
        for cell in sorted(wanted - models.keys()):
            match = re.search(r"\bcell\s*\(\s*\"?" + re.escape(cell) + r"\"?\s*\)\s*\{", text)
            if not match:
                continue
            if not unit:
                raise CheckError(f"{path} gives no leakage_power_unit")
            scale = float(unit.group(1)) * PREFIXES[unit.group(2)]
            groups, attributes = subgroups(text[match.end():group_end(text, match.end())])
            model = {"library": path, "directions": {}, "functions": {}, "leakage": [], "cell_leakage": None}
            if "cell_leakage_power" in attributes:
                model["cell_leakage"] = float(attributes["cell_leakage_power"]) * scale
            for kind, argument, inner in groups:
                _, own = subgroups(inner)
                if kind == "pin":
                    model["directions"][argument] = own.get("direction")
                    if "function" in own:
                        model["functions"][argument] = parse_function(own["function"])
                elif kind == "leakage_power":
                    if "value" not in own:
                        raise CheckError(f"{path}: a leakage_power group of {cell} has no value")
                    when = parse_function(own["when"]) if "when" in own else None
                    model["leakage"].append((when, float(own["value"]) * scale))
            models[cell] = model
    missing = wanted - models.keys()
    if missing:
        raise CheckError(f"no library holds {', '.join(sorted(missing))}")
    return models


def tied_leakage(model):
    """Leakage with every input low. A state that no input sets (a flop's) takes each value with equal weight,
    as the timer does without activity."""
    inputs = {pin: False for pin, direction in model["directions"].items() if direction == "input"}
    used = set().union(*(names_of(term) for term in model["functions"].values()),
                       *(names_of(when) for when, _ in model["leakage"] if when is not None))
    unknown = sorted(used - set(inputs) - set(model["functions"]))
    conditional = [(when, value) for when, value in model["leakage"] if when is not None]
    default = [value for when, value in model["leakage"] if when is None]
    total = 0.0
    for values in itertools.product((False, True), repeat=len(unknown)):
        state = {**inputs, **dict(zip(unknown, values))}
        pending = dict(model["functions"])
        while pending:
            ready = [pin for pin, term in pending.items() if names_of(term) <= state.keys()]
            if not ready:
                raise CheckError(f"the output functions of {model['library']} loop: {sorted(pending)}")
            for pin in ready:
                state[pin] = evaluate(pending.pop(pin), state)
        matched = [value for when, value in conditional if evaluate(when, state)]
        if matched:
            leakage = sum(matched)
        elif default:
            leakage = sum(default)
        elif model["cell_leakage"] is not None:
            leakage = model["cell_leakage"]
        else:
            raise CheckError(f"no leakage for a state of a cell in {model['library']}")
        total += leakage / 2 ** len(unknown)
    return total


# leakage at a corner

def read_json(path):
    try:
        with open_text(path) as source:
            return json.load(source)
    except json.JSONDecodeError as error:
        raise CheckError(f"{path} does not parse: {error}")


def watts(value):
    return float(f"{value:.7g}")


def corner_leakage(corner, libs, args, layout, spares, cells, work):
    folder = os.path.join(work, corner)
    os.makedirs(folder, exist_ok=True)
    for name in ("spares.json", "groups.json"):
        if os.path.exists(os.path.join(folder, name)):
            os.remove(os.path.join(folder, name))
    settings = {**layout_settings(args), "LIBS": " ".join(libs), "SDC": os.path.abspath(args.sdc),
                "SPEF": os.path.abspath(args.spef) if args.spef else "", "OUT": folder}
    layout_session(layout, settings, os.path.join(folder, "power.log"), "POWER WRITTEN", args.timeout)

    groups = read_json(os.path.join(folder, "groups.json"))
    for group in ("Total", "Macro"):
        if not isinstance(groups.get(group, {}).get("leakage"), (int, float)):
            raise CheckError(f"{folder}/groups.json has no leakage of the {group} group")
    entries = read_json(os.path.join(folder, "spares.json"))
    leakage = {}
    for entry in entries if isinstance(entries, list) else []:
        if not isinstance(entry, dict) or not isinstance(entry.get("leakage"), (int, float)) or "name" not in entry:
            raise CheckError(f"{folder}/spares.json: an entry does not parse: {str(entry)[:120]}")
        leakage[entry["name"].replace("\\", "")] = entry["leakage"]
    if set(leakage) != set(spares):
        raise CheckError(f"{folder}/spares.json reports {len(leakage)} spare cells, the layout holds {len(spares)}")

    # the timer against the kit's tables at the tied state
    models = liberty_models(libs, {cells[name][0] for name in spares})
    expected = {master: tied_leakage(model) for master, model in models.items()}
    for name in spares:
        want = expected[cells[name][0]]
        if abs(leakage[name] - want) > TOLERANCE * want + 1e-16:
            fail(f"at {corner} the timer gives {leakage[name] * 1e12:.3f} pW of leakage for {name}, the Liberty "
                 f"tables of {cells[name][0]} with its inputs low {want * 1e12:.3f} pW")
    by_master = collections.defaultdict(float)
    for name in spares:
        by_master[cells[name][0]] += leakage[name]
    return {"spares_w": watts(sum(leakage.values())),
            "islands_w": watts(sum(value for name, value in leakage.items() if ISLAND_CELL.match(name))),
            "revision_ties_w": watts(sum(value for name, value in leakage.items() if REVISION_TIE.match(name))),
            "standard_cells_w": watts(groups["Total"]["leakage"] - groups["Macro"]["leakage"]),
            "block_w": watts(groups["Total"]["leakage"]),
            "by_master_w": {master: watts(value) for master, value in sorted(by_master.items())},
            "liberty_per_cell_w": {master: watts(value) for master, value in sorted(expected.items())},
            "libraries": [os.path.basename(path) for path in libs]}


# section

def reach_text(within, total):
    near, far = within["25"], within["35"]
    if near == total:
        return "every one lies within 25 um of the nearest island centre, and so within 35 um"
    far_text = "all" if far == total else f"{far:,} ({100 * far / total:.3f}%)"
    return (f"{near:,} ({100 * near / total:.3f}%) lie within 25 um of the nearest island centre and {far_text} "
            f"within 35 um")


def write_section(path, figures):
    islands = figures["islands"]
    types = figures["types"]
    distance = figures["distance"]
    ties = figures["revision_ties"]
    tie_masters = collections.Counter(ties.values())
    type_rows = [[f"``{master}``", str(ISLAND_MIX[master]), str(types["islands"][master])]
                 for master in sorted(ISLAND_MIX)]
    type_rows += [[f"``{master}``, revision ties", "", str(count)] for master, count in sorted(tie_masters.items())]
    type_rows.append(["total", str(sum(ISLAND_MIX.values())), str(figures["spare_cells"])])

    leakage_rows = []
    for corner, leakage in figures["leakage"].items():
        leakage_rows.append([corner, f"{1e9 * leakage['spares_w']:.1f}", f"{1e6 * leakage['standard_cells_w']:.2f}",
                             f"{100 * leakage['spares_w'] / leakage['standard_cells_w']:.3f}%",
                             f"{1e6 * leakage['block_w']:.2f}"])

    eco = figures["eco_cells"]
    eco_rows = [[f"``{master}``", str(count)] for master, count in
                sorted(eco["by_master"].items(), key=lambda item: (-item[1], item[0]))]
    eco_rows.append(["total", str(eco["count"])])

    per_row = 4
    entries = [[index, f"{x:.1f}", f"{y:.1f}"] for index, (x, y) in sorted(islands["centres"].items())]
    centre_rows = []
    for start in range(0, len(entries), per_row):
        row = sum(entries[start:start + per_row], [])
        centre_rows.append(row + [""] * (3 * per_row - len(row)))
    within = distance["within"]
    logic = distance["logic_cells"]
    indices = islands["indices"]
    numbering = (f"numbered {indices[0]} to {indices[-1]}" if len(indices) == int(indices[-1]) - int(indices[0]) + 1
                 else f"numbered {', '.join(indices)}")

    text = f"""\
Spare cells
===========

The layout holds {figures['spare_cells']:,} spare cells: {islands['count']} islands of
{sum(ISLAND_MIX.values())} cells, {numbering}, and {len(ties)} revision ties (``spare_revision_*``),
each beside the tie of its metal revision bit. Every input of an island cell, the flop's clock
included, is tied to the island's own tie-low cell, and no spare output drives a load. The report
checks both before it measures anything. Spares are {100 * figures['spare_share']:.2f}% of the placed
logic and spare cells.

{table(["cell", "per island", "in the layout"], type_rows)}

A logic cell is any cell other than a spare, fill, a tap or a macro, and an island's centre is the
mean of its cells' centres. Of the {logic:,} logic cells, {reach_text(within, logic)}. The farthest is
``{distance['cell']}``, {distance['largest_um']:.2f} um away.

The leakage comes from the timer's power report on the layout at each corner, with the kit's
Liberty and the functional constraints and no switching activity. The spares' inputs are held low
by their tie cells, so each spare leaks at that one state. The flop's stored value is unknown, and
its two states are averaged. The rest of the block is taken at the timer's default state
probabilities, so its figure differs slightly from the leakage of an activity run. The spares'
figure matches the Liberty tables summed with the inputs low to within {100 * TOLERANCE:g}%.

{table(["corner", "spares (nW)", "standard cells (uW)", "spares / standard cells",
        "block with macros (uW, estimate)"], leakage_rows)}

Besides the spares, the ECO added {eco['count']} cells (``{os.path.basename(eco['list'])}`` of its
reports), spares and fill left out:

{table(["cell", "added"], eco_rows)}

The island centres, in um:

{table(["island", "x", "y"] * per_row, centre_rows)}
"""
    with open(path, "w") as section:
        section.write(reflow(text))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", help="routed database")
    source.add_argument("--def", dest="def_file", help="DEF, read with --lef")
    parser.add_argument("--lef", nargs="+", default=LEFS, help="technology and cell LEFs for --def")
    parser.add_argument("--spef", help="parasitics read into the power sessions")
    parser.add_argument("--sdc", default=os.path.join(ROOT, "constraints", "dnr_tile_func.sdc"))
    parser.add_argument("--eco-cells", required=True, help="list of the cells that the ECO added, one a line")
    parser.add_argument("--slow-libs", nargs="+", help="SS Liberty; TT is the same with _TT_ for _SS_")
    parser.add_argument("--work", required=True, help="folder of the layout sessions")
    parser.add_argument("--rst", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    try:
        layout = shlex.split(os.environ.get("LAYOUT", ""))
        if not layout:
            raise CheckError("LAYOUT names no layout tool command")
        slow = args.slow_libs or corner_libraries("SS")
        libs = {"TT": [path.replace("_SS_", "_TT_") for path in slow], "SS": slow}
        for corner, paths in libs.items():
            missing = [path for path in paths if not os.path.isfile(path)]
            if missing or not any("_SS_" in path for path in slow):
                raise CheckError(f"{corner} Liberty incomplete (missing {missing or 'every _SS_ library'})")
        source = args.odb or args.def_file
        source_hash = sha256(source)
        for path in [args.eco_cells, args.sdc] + ([args.spef] if args.spef else []):
            if not os.path.isfile(path):
                raise CheckError(f"missing file {path}")
        work = os.path.abspath(args.work)
        os.makedirs(work, exist_ok=True)

        # cells and the spares' nets
        cells_file = os.path.join(work, "cells.tsv")
        if os.path.exists(cells_file):
            os.remove(cells_file)
        layout_session(layout, {**layout_settings(args), "CELLS": cells_file}, os.path.join(work, "cells.log"),
                       "CELLS WRITTEN", args.timeout)
        cells, pins, members, ports = read_cells(cells_file)
        islands, ties = check_spares(source, cells, pins, members, ports)
        spares = sorted(name for name in cells if name.startswith("spare_"))
        centres, distance = reach(cells, islands)
        added = eco_cells(args.eco_cells, cells)
        logic = distance["logic_cells"]
        print(f"{source}: {len(islands)} islands and {len(ties)} revision ties, {len(spares)} spare cells; "
              f"{logic} logic cells, the farthest {distance['largest_um']:.2f} um from an island "
              f"({distance['cell']}); {sum(added.values())} cells added by the ECO")

        # leakage
        leakage = {}
        for corner in ("TT", "SS"):
            leakage[corner] = corner_leakage(corner, libs[corner], args, layout, spares, cells, work)
            figures = leakage[corner]
            print(f"{corner}: spares leak {1e9 * figures['spares_w']:.2f} nW, standard cells "
                  f"{1e6 * figures['standard_cells_w']:.3f} uW "
                  f"({100 * figures['spares_w'] / figures['standard_cells_w']:.3f}%)")

        figures = {
            "layout": {"path": os.path.relpath(os.path.abspath(source), ROOT), "sha256": source_hash,
                       "kind": "odb" if args.odb else "def"},
            "spef": os.path.relpath(os.path.abspath(args.spef), ROOT) if args.spef else None,
            "spare_cells": len(spares),
            "spare_share": len(spares) / (len(spares) + logic),
            "islands": {"count": len(islands), "indices": sorted(islands),
                        "centres": {index: [round(x, 3), round(y, 3)] for index, (x, y) in sorted(centres.items())}},
            "types": {"islands": dict(sorted(collections.Counter(cells[name][0] for names in islands.values()
                                                                 for name in names).items())),
                      "per_island": dict(sorted(ISLAND_MIX.items()))},
            "revision_ties": {str(bit): cells[name][0] for bit, name in sorted(ties.items())},
            "distance": {**distance, "largest_um": round(distance["largest_um"], 3)},
            "leakage_method": "the timer's report_power on the layout with no activity; spare inputs tied low, "
                              "checked against the Liberty leakage tables at that state",
            "leakage": leakage,
            "eco_cells": {"list": os.path.relpath(os.path.abspath(args.eco_cells), ROOT),
                          "count": sum(added.values()), "by_master": dict(sorted(added.items()))},
        }
        for path in (args.rst, args.json):
            os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
        write_section(args.rst, figures)
        with open(args.json, "w") as output:
            json.dump(figures, output, indent=1)
            output.write("\n")
    except SpareError as error:
        print(f"FAIL {NAME}: {error}")
        return 1
    except CheckError as error:
        print(f"FAIL {NAME}: can't run, {error}")
        return 2
    print(f"PASS {NAME}: wrote {args.rst} and {args.json}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
