#!/usr/bin/env python3
"""Read the LEF view back against the technology LEF, the final DEF and the pin sides of the specification."""

import argparse
import re
import sys
from collections import defaultdict

SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
KEEPOUT_LAYERS = ["M1", "M2", "M3", "M4", "M5"]
POWER_LAYERS = ["M8", "M9"]
EPSILON = 1e-6

# pin sides as the specification gives them, by interface
GROUPS = [
    ("west", "pixel ingress", r"in_(valid|ready|data\[\d+\])"),
    ("east", "colour egress", r"col_(valid|ready|first|data\[\d+\])"),
    ("east", "history egress", r"hist_(valid|ready|first|data\[\d+\])"),
    ("north", "register ring", r"ring_(rx|tx)_(valid|ready|first|last|data\[\d+\])"),
    ("south", "clocks", r"(ring_)?clk"),
    ("south", "resets", r"(ring_)?rst_n"),
    ("south", "scan", r"scan_(en|in\[\d+\]|out\[\d+\])"),
]


class CheckError(Exception):
    pass


def read_lef(path):
    macro = {"pins": {}, "obs": defaultdict(list)}
    pin = None
    layer = None
    in_obs = False
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                macro["name"] = words[1]
            elif key == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "ORIGIN":
                macro["origin"] = (float(words[1]), float(words[2]))
            elif key == "PIN":
                pin = {"name": words[1], "use": "SIGNAL", "rects": []}
                macro["pins"][words[1]] = pin
                layer = None
            elif key == "USE" and pin is not None:
                pin["use"] = words[1]
            elif key == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif key == "OBS":
                in_obs = True
                pin = None
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                box = tuple(float(value) for value in words[1:5])
                if in_obs:
                    macro["obs"][layer].append(box)
                elif pin is not None:
                    pin["rects"].append((layer, box))
                else:
                    raise CheckError(f"{path}: RECT outside a pin or obstruction: {line.strip()}")
            elif key == "END" and len(words) > 1 and pin is not None and words[1] == pin["name"]:
                pin = None
            elif key == "END" and len(words) == 1 and in_obs:
                in_obs = False
    for field in ("name", "size"):
        if field not in macro:
            raise CheckError(f"{path}: no {field}")
    return macro


def read_tech(path):
    layers = {}
    name = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"] and len(words) == 2 and ";" not in line:
                name = words[1]
                layers.setdefault(name, {})
            elif name and words[:1] == ["TYPE"]:
                layers[name]["type"] = words[1]
            elif name and words[:1] == ["DIRECTION"]:
                layers[name]["direction"] = words[1]
            elif words[:1] == ["END"] and name and words[1:2] == [name]:
                name = None
    return layers


def read_macro_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, macro_sizes):
    layout = {"macros": [], "blockages": [], "stripes": defaultdict(list), "rows": []}
    section = None
    net = None
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                if words[0] == "UNITS":
                    layout["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    layout["die"] = [int(value) for value in re.findall(r"-?\d+", line)]
                elif words[0] == "ROW":
                    layout["rows"].append((int(words[3]), int(words[4])))
                elif words[0] in ("COMPONENTS", "BLOCKAGES", "SPECIALNETS"):
                    section = words[0]
                continue
            if section == "COMPONENTS" and len(words) > 2 and words[2] in macro_sizes:
                place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if not place:
                    raise CheckError(f"{path}: macro {words[1]} without a place")
                layout["macros"].append((words[1], words[2], int(place.group(1)), int(place.group(2))))
            elif section == "BLOCKAGES":
                match = re.search(r"- LAYER (\S+) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    layout["blockages"].append((match.group(1), tuple(int(match.group(i)) for i in range(2, 6))))
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    net = words[1]
                match = re.search(r"(?:ROUTED|NEW) (M\d) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)",
                                  line)
                if match and match.group(1) in POWER_LAYERS:
                    x0, y0 = int(match.group(3)), int(match.group(4))
                    x1 = x0 if match.group(5) == "*" else int(match.group(5))
                    y1 = y0 if match.group(6) == "*" else int(match.group(6))
                    layout["stripes"][(net, match.group(1))].append((int(match.group(2)), x0, y0, x1, y1))
    for field in ("dbu", "die"):
        if field not in layout:
            raise CheckError(f"{path}: no {field}")
    return layout


def covered(boxes, area):
    """Whether the union of boxes covers the area, on the grid of their own edges."""
    xs = sorted({area[0], area[2], *(value for box in boxes for value in (box[0], box[2]))})
    ys = sorted({area[1], area[3], *(value for box in boxes for value in (box[1], box[3]))})
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if x1 <= area[0] or x0 >= area[2] or y1 <= area[1] or y0 >= area[3]:
                continue
            middle = ((x0 + x1) / 2, (y0 + y1) / 2)
            if not any(box[0] <= middle[0] <= box[2] and box[1] <= middle[1] <= box[3] for box in boxes):
                return False
    return True


def edge_of(box, width, height):
    x0, y0, x1, y1 = box
    edges = []
    if abs(x0) < EPSILON:
        edges.append("west")
    if abs(x1 - width) < EPSILON:
        edges.append("east")
    if abs(y0) < EPSILON:
        edges.append("south")
    if abs(y1 - height) < EPSILON:
        edges.append("north")
    return edges


def base_name(pin):
    return re.sub(r"\[\d+\]$", "", pin)


class Checks:
    def __init__(self):
        self.failed = []

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}")
        if not ok:
            self.failed.append(name)


def stripe_figures(stripes, dbu, origin):
    """Width, pitch and first centre of each net's stripes on one layer."""
    rows = []
    for (net, layer), shapes in sorted(stripes.items(), key=lambda item: (item[0][1], item[0][0])):
        vertical = shapes[0][1] == shapes[0][3]
        centres = sorted({(x0 if vertical else y0) for _, x0, y0, _, _ in shapes})
        widths = {width for width, *_ in shapes}
        pitches = {b - a for a, b in zip(centres, centres[1:])}
        if len(widths) != 1 or len(pitches) > 1:
            raise CheckError(f"{net} on {layer}: stripes of several widths or pitches")
        first = centres[0] / dbu
        rows.append({
            "net": net, "layer": layer, "direction": "vertical" if vertical else "horizontal",
            "count": len(centres), "width": widths.pop() / dbu,
            "pitch": pitches.pop() / dbu if pitches else 0.0,
            "first": first, "first_core": first - (origin[0] if vertical else origin[1]),
        })
    return rows


def write_table(path, groups, stripes, source, size):
    pin_rule = "=====  ====================  ====  ======================  ======"
    strap_rule = "=====  ======  ==========  ======  ==========  ==========  ==========================="
    lines = [f".. Generated by scripts/views/check_lef.py from {source}; do not edit.", "",
             f"The outline is {size[0]:.3f} x {size[1]:.3f} um. Spans run along the edge from the die's",
             "west end (north and south edges) or south end (west and east edges).", "",
             pin_rule, "edge   port                  pins  span (um)               layers", pin_rule]
    for (edge, name), pins in groups:
        low = min(pin["position"][0] for pin in pins)
        high = max(pin["position"][1] for pin in pins)
        layers = " ".join(sorted({pin["layer"] for pin in pins}))
        lines.append(f"{edge:<5}  ``{name}``{' ' * max(0, 16 - len(name))}  {len(pins):>4}  "
                     f"{low:>9.3f} to {high:<9.3f}  {layers}")
    lines += [pin_rule, "", strap_rule,
              "layer  net     direction   straps  width (um)  pitch (um)  first centre (um)", strap_rule]
    for row in stripes:
        lines.append(f"{row['layer']:<5}  {row['net']:<6}  {row['direction']:<10}  {row['count']:>6}  "
                     f"{row['width']:>10.3f}  {row['pitch']:>10.3f}  "
                     f"{row['first']:.3f} ({row['first_core']:.3f} in the core)")
    lines += [strap_rule, ""]
    with open(path, "w") as table:
        table.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="LEF view of the block")
    parser.add_argument("--tech", required=True, help="technology LEF of the kit")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the block")
    parser.add_argument("--macro-lef", nargs="+", required=True, help="LEF files of the SRAM macros")
    parser.add_argument("--cell", required=True, help="macro name that the partition instantiates")
    parser.add_argument("--table", help="write the pin and power-strap tables (reStructuredText) here")
    parser.add_argument("--source", default="the LEF view", help="layout named in the table's header")
    args = parser.parse_args()

    try:
        tech = read_tech(args.tech)
        view = read_lef(args.lef)
        sizes = read_macro_sizes(args.macro_lef)
        layout = read_def(args.def_file, sizes)
    except (OSError, CheckError, ValueError, IndexError) as error:
        print(f"FAIL  LEF view: cannot read the inputs: {error}")
        return 1

    checks = Checks()
    dbu = layout["dbu"]
    die = [value / dbu for value in layout["die"]]
    width, height = view["size"]

    # cell and outline
    checks.check("cell", view["name"] == args.cell, f"macro {view['name']}, design top {args.cell}")
    checks.check("size", abs(width - (die[2] - die[0])) < EPSILON and abs(height - (die[3] - die[1])) < EPSILON
                 and view.get("origin", (0.0, 0.0)) == (0.0, 0.0) and die[0] == 0 and die[1] == 0,
                 f"LEF {width} x {height} um, DEF die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um")

    # landmarks of the floorplan, from the DEF
    if not layout["macros"]:
        checks.check("macro row", False, "no SRAM macro in the DEF")
        return 1
    row_bottom = min(y for _, _, _, y in layout["macros"]) / dbu
    row_east = max(x + sizes[master][0] * dbu for _, master, x, _ in layout["macros"]) / dbu
    keepout = [box for layer, box in layout["blockages"] if layer in KEEPOUT_LAYERS
               and box[2] == layout["die"][2] and box[1] == layout["die"][1]]
    if {layer for layer, box in layout["blockages"] if box in keepout} != set(KEEPOUT_LAYERS):
        checks.check("keep-out", False, "the DEF has no south-east obstruction on each of " + " ".join(KEEPOUT_LAYERS))
        return 1
    keepout_west = min(box[0] for box in keepout) / dbu
    keepout_top = max(box[3] for box in keepout) / dbu
    print(f"DEF: SRAM row from y {row_bottom:.3f} um, east end x {row_east:.3f} um; "
          f"keep-out x >= {keepout_west:.3f}, y <= {keepout_top:.3f} um")

    # pins on their edges and sides
    rules = {
        "west": lambda low, high: high <= row_bottom,
        "east": lambda low, high: low >= keepout_top,
        "north": lambda low, high: low >= row_east,
        "south": lambda low, high: high <= keepout_west,
    }
    where = {"west": "below the SRAM row", "east": "above the keep-out",
             "north": "east of the SRAM row", "south": "west of the keep-out"}
    groups = defaultdict(list)
    misplaced = []
    unknown = []
    bad_layers = []
    signal_pins = [pin for pin in view["pins"].values() if pin["use"] not in ("POWER", "GROUND")]
    for pin in signal_pins:
        group = next((group for group in GROUPS if re.fullmatch(group[2], pin["name"])), None)
        if group is None:
            unknown.append(pin["name"])
            continue
        side = group[0]
        if len(pin["rects"]) != 1:
            misplaced.append(f"{pin['name']} has {len(pin['rects'])} shapes")
            continue
        layer, box = pin["rects"][0]
        # a pin on a west or east edge is reached along a horizontal layer
        wanted = "HORIZONTAL" if side in ("west", "east") else "VERTICAL"
        if layer not in SIGNAL_LAYERS or tech.get(layer, {}).get("type") != "ROUTING":
            bad_layers.append(f"{pin['name']} on {layer}, not a signal layer")
        elif tech[layer].get("direction") != wanted:
            bad_layers.append(f"{pin['name']} on {layer}, across the {side} edge")
        edges = edge_of(box, width, height)
        low, high = (box[1], box[3]) if side in ("west", "east") else (box[0], box[2])
        if edges != [side]:
            misplaced.append(f"{pin['name']} on {' and '.join(edges) or 'no edge'} at "
                             f"({box[0]:.3f} {box[1]:.3f}) to ({box[2]:.3f} {box[3]:.3f}), wanted {side}")
        elif not rules[side](low, high):
            misplaced.append(f"{pin['name']} at {low:.3f} to {high:.3f} um on the {side} edge, not {where[side]}")
        groups[(side, base_name(pin["name"]))].append({"layer": layer, "position": (low, high)})
    checks.check("pin groups", not unknown and signal_pins,
                 f"{len(signal_pins)} signal pins" + (f", not in the specification: {' '.join(unknown[:8])}"
                                                      if unknown else ", each in a group of the specification"))
    checks.check("pin edges", not misplaced,
                 "every pin on its edge" if not misplaced else f"{len(misplaced)} off: " + "; ".join(misplaced[:5]))
    checks.check("pin layers", not bad_layers,
                 f"on {' '.join(sorted({pin['rects'][0][0] for pin in signal_pins if pin['rects']}))}"
                 if not bad_layers else "; ".join(bad_layers[:5]))
    for side in ("west", "east", "north", "south"):
        names = sorted(name for edge, name in groups if edge == side)
        print(f"{side}: {' '.join(names)}")

    # obstructions: the whole outline on M6 and M7; on M1 to M5 all but the keep-out, which the
    # partition's monitor takes
    outline = (0.0, 0.0, width, height)
    corner = (keepout_west, 0.0, width, keepout_top)
    rest = [(0.0, 0.0, keepout_west, height), (keepout_west, keepout_top, width, height)]
    open_layers = [layer for layer in SIGNAL_LAYERS
                   if not all(covered(view["obs"].get(layer, []), area)
                              for area in (rest if layer in KEEPOUT_LAYERS else [outline]))]
    checks.check("obstructions", not open_layers,
                 f"{' '.join(SIGNAL_LAYERS)} covered over the outline, M1 to M5 outside the keep-out"
                 if not open_layers else f"not covered: {' '.join(open_layers)}")
    blocked = [layer for layer in KEEPOUT_LAYERS
               if any(box[0] < corner[2] - EPSILON and box[2] > corner[0] + EPSILON
                      and box[1] < corner[3] - EPSILON and box[3] > corner[1] + EPSILON
                      for box in view["obs"].get(layer, []))]
    checks.check("keep-out open", not blocked,
                 f"no obstruction on {' '.join(KEEPOUT_LAYERS)} in ({corner[0]:.3f} {corner[1]:.3f}) to "
                 f"({corner[2]:.3f} {corner[3]:.3f}) um" if not blocked
                 else f"obstructed on {' '.join(blocked)}")

    # supply pins and the straps behind them
    supplies = {pin["name"]: pin for pin in view["pins"].values() if pin["use"] in ("POWER", "GROUND")}
    supply_layers = {name: sorted({layer for layer, _ in pin["rects"]}) for name, pin in supplies.items()}
    checks.check("supply pins", set(supplies) == {"VDD", "VSS"}
                 and all(layers and set(layers) <= set(POWER_LAYERS) for layers in supply_layers.values()),
                 ", ".join(f"{name} {len(supplies[name]['rects'])} shapes on {' '.join(layers)}"
                           for name, layers in sorted(supply_layers.items())) or "none")
    try:
        origin = min(layout["rows"]) if layout["rows"] else (0, 0)
        stripes = stripe_figures(layout["stripes"], dbu, (origin[0] / dbu, origin[1] / dbu))
    except CheckError as error:
        checks.check("power straps", False, str(error))
        return 1
    checks.check("power straps", {(row["net"], row["layer"]) for row in stripes}
                 == {(net, layer) for net in ("VDD", "VSS") for layer in POWER_LAYERS},
                 "; ".join(f"{row['net']} {row['layer']} {row['count']} x {row['width']:.3f} um at "
                           f"{row['pitch']:.3f} um from {row['first']:.3f} um" for row in stripes))

    if args.table:
        order = {side: index for index, side in enumerate(("west", "east", "north", "south"))}
        write_table(args.table, sorted(groups.items(), key=lambda item: (order[item[0][0]],
                                                                           min(p["position"][0] for p in item[1]))),
                    stripes, args.source, (width, height))
        print(f"tables written to {args.table}")

    if checks.failed:
        print(f"FAIL LEF view: {len(checks.failed)} checks failed ({' '.join(checks.failed)})")
        return 1
    print("PASS LEF view")
    return 0


if __name__ == "__main__":
    sys.exit(main())
