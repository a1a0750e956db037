#!/usr/bin/env python3
"""Hold a placed DEF of dnr_tile and the flow settings to the floorplan and scan targets."""

import argparse
import re
import sys

UTILIZATION = (53.0, 55.0)
KEEPOUT_UM = 25.0
SITE_WIDTH_UM = 0.054
KEEPOUT_LAYERS = ["M1", "M2", "M3", "M4", "M5"]
TOP_SIGNAL_LAYER = "M7"
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
WEST_LAYERS = {"M4", "M6"}
CHAINS = 16
BUFFERS = ["mom", "col_a", "nd", "col_b"]
REPEATERS = ("BUF", "INV", "CKINV", "HB")
MIRRORED = "FN"
UNMIRRORED = "N"


def read_settings(paths):
    settings = {}
    for path in paths:
        with open(path) as file:
            for line in file:
                match = re.match(r"\s*(?:export\s+)?(?:override\s+export\s+)?(\w+)\s*\??=\s*(.*)", line)
                if match:
                    settings[match.group(1)] = match.group(2).strip()
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def statements(section):
    """Split a DEF section into its '- name ... ;' statements."""
    text = " ".join(section)
    return [item.strip() for item in re.split(r"(?:^|\s);(?=\s|$)", text) if item.strip().startswith("-")]


def read_def(path):
    sections = {}
    header = {}
    current = None
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if current:
                if words[0] == "END" and words[1:2] == [current]:
                    current = None
                else:
                    sections[current].append(line.strip())
                continue
            if words[0] in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES"):
                current = words[0]
                sections[current] = []
            elif words[0] == "UNITS":
                header["dbu"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                header["die"] = (numbers[0], numbers[1], numbers[2], numbers[3])
    dbu = header["dbu"]

    components = {}
    for item in statements(sections.get("COMPONENTS", [])):
        words = item.split()
        match = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item)
        if match:
            components[words[1]] = {
                "master": words[2],
                "x": int(match.group(2)) / dbu,
                "y": int(match.group(3)) / dbu,
                "orient": match.group(4),
            }

    pins = {}
    for item in statements(sections.get("PINS", [])):
        words = item.split()
        if "+ SPECIAL" in item:
            continue
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", item)
        layer = re.search(r"\+ LAYER (\S+)", item)
        pins[words[1]] = {
            "x": int(place.group(1)) / dbu if place else None,
            "y": int(place.group(2)) / dbu if place else None,
            "layer": layer.group(1) if layer else None,
        }

    nets = {}
    for item in statements(sections.get("NETS", [])):
        name = item.split()[1]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", item)

    blockages = []
    for item in statements(sections.get("BLOCKAGES", [])):
        numbers = [int(value) / dbu for value in re.findall(r"\( (-?\d+) (-?\d+) \)", item) for value in value]
        layer = re.search(r"- LAYER (\S+)", item)
        kind = layer.group(1) if layer else ("PARTIAL" if "PARTIAL" in item else "PLACEMENT")
        blockages.append((kind, tuple(numbers[:4])))

    die = tuple(value / dbu for value in header["die"])
    return die, components, pins, nets, blockages


class Checks:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def buffer_of(name, master):
    if master == "fakeram_256x128":
        return "mom"
    for buffer, pattern in (("col_a", r"col_?a"), ("col_b", r"col_?b"), ("nd", r"nd|norm")):
        if re.search(pattern, name):
            return buffer
    return None


def scan_successor(net, nets, components, loads_of, depth=24):
    """The next scan input or scan output behind a net, through buffers and inverters (pin A to Y)."""
    found = []
    for inst, pin in nets.get(net, []):
        master = components.get(inst, {}).get("master", "")
        if inst == "PIN" and pin.startswith("scan_out["):
            found.append(("PIN", pin))
        elif pin == "SI" and master.startswith("SDF"):
            found.append((inst, pin))
        elif pin == "A" and master.startswith(REPEATERS) and depth > 0:
            found += scan_successor(loads_of.get((inst, "Y")), nets, components, loads_of, depth - 1)
    return found


def trace_chain(start_net, nets, components, loads_of):
    """Follow a chain from the scan input's net to the scan output port."""
    flops = []
    net = start_net
    while True:
        found = scan_successor(net, nets, components, loads_of)
        if len(found) != 1:
            return flops, None
        inst, pin = found[0]
        if inst == "PIN":
            return flops, pin
        flops.append(inst)
        net = loads_of.get((inst, "QN"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--settings", nargs="+", required=True, help="flow config and generated outline")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    sizes = read_lef_sizes(args.lef)
    die, components, pins, nets, blockages = read_def(args.def_file)
    checks = Checks()

    # outline and utilization
    core = [float(value) for value in settings["CORE_AREA"].split()]
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]
    declared_die = [float(value) for value in settings["DIE_AREA"].split()]
    checks.check("outline", all(abs(a - b) < 0.001 for a, b in zip(declared_die, die)),
                 f"die {die_width:.3f} x {die_height:.3f} um as set")
    # Widths step by a site, so a 2:1 outline is exact to half a site.
    checks.check("aspect", abs(core_width - 2 * core_height) < SITE_WIDTH_UM / 2
                 and abs(die_width - 2 * die_height) < SITE_WIDTH_UM / 2,
                 f"core {core_width:.3f} x {core_height:.3f} um ({core_width / core_height:.4f}:1), "
                 f"die {die_width:.3f} x {die_height:.3f} um ({die_width / die_height:.4f}:1)")
    macros = {name: item for name, item in components.items() if item["master"].startswith("fakeram")}
    macro_area = sum(sizes[item["master"]][0] * sizes[item["master"]][1] for item in macros.values())
    cell_area = float(settings["FLOORPLAN_CELL_AREA"])
    utilization = 100 * (cell_area + macro_area) / (core_width * core_height)
    checks.check("utilization", UTILIZATION[0] <= utilization <= UTILIZATION[1],
                 f"{utilization:.2f}% of the core from {cell_area:.0f} um2 of cells and {macro_area:.0f} um2 of macros")

    # keep-out at the south-east corner
    keepout = (die[2] - KEEPOUT_UM, die[1], die[2], die[1] + KEEPOUT_UM)

    def covers(box):
        return box[0] <= keepout[0] and box[1] <= keepout[1] and box[2] >= keepout[2] and box[3] >= keepout[3]

    inside = []
    for name, item in components.items():
        width, height = sizes.get(item["master"], (0.0, 0.0))
        if item["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        if item["x"] < keepout[2] and item["x"] + width > keepout[0] and item["y"] < keepout[3] and item["y"] + height > keepout[1]:
            inside.append(name)
    checks.check("keep-out cells", not inside, f"{len(inside)} cells in the 25 um corner" + (f", such as {inside[0]}" if inside else ""))
    blocked = sorted({kind for kind, box in blockages if covers(box)})
    checks.check("keep-out placement blockage", "PLACEMENT" in blocked, "present" if "PLACEMENT" in blocked else "missing")
    missing = [layer for layer in KEEPOUT_LAYERS if layer not in blocked]
    checks.check("keep-out routing obstructions", not missing, "M1 to M5 blocked" if not missing else f"missing on {' '.join(missing)}")

    # macro row and mirrored pairs
    row_bottom = min((item["y"] for item in macros.values()), default=die[3])
    row_right = max((item["x"] + sizes[item["master"]][0] for item in macros.values()), default=die[0])
    banks = {}
    for name, item in macros.items():
        bank = "even" if "even" in name else "odd" if "odd" in name else None
        banks[(buffer_of(name, item["master"]), bank)] = item
    pairs_ok = len(macros) == 8 and all((buffer, bank) in banks for buffer in BUFFERS for bank in ("even", "odd"))
    detail = "eight banks found"
    if pairs_ok:
        order = [banks[(buffer, "even")]["x"] for buffer in BUFFERS]
        for buffer in BUFFERS:
            even, odd = banks[(buffer, "even")], banks[(buffer, "odd")]
            channel = odd["x"] - (even["x"] + sizes[even["master"]][0])
            if even["orient"] != MIRRORED or odd["orient"] != UNMIRRORED or not 8 <= channel <= 32:
                pairs_ok = False
                detail = f"{buffer}: {even['orient']} and {odd['orient']}, channel {channel:.2f} um"
        if pairs_ok and order != sorted(order):
            pairs_ok = False
            detail = "buffers out of order from west to east"
        if pairs_ok and any(abs(item["y"] + sizes[item["master"]][1] - core[3]) > 1 for item in macros.values()):
            pairs_ok = False
            detail = "a macro is off the north edge"
        if pairs_ok:
            detail = "moments, color A, normal-depth, color B; even banks MY, odd banks R0, pins facing the channel"
    else:
        detail = f"{len(macros)} macros, banks {sorted(key for key in banks)}"
    checks.check("macros", pairs_ok, detail)

    # pin sides and layers
    def side(pin):
        if pin["x"] is None:
            return None
        if abs(pin["x"] - die[0]) < 0.5:
            return "west"
        if abs(pin["x"] - die[2]) < 0.5:
            return "east"
        if abs(pin["y"] - die[1]) < 0.5:
            return "south"
        if abs(pin["y"] - die[3]) < 0.5:
            return "north"
        return "inside"

    wrong = []
    for name, pin in pins.items():
        where = side(pin)
        if name.startswith("in_"):
            ok = where == "west" and pin["y"] < row_bottom and pin["layer"] in WEST_LAYERS
        elif name.startswith(("col_", "hist_")):
            ok = where == "east" and pin["y"] > keepout[3]
        elif name.startswith(("ring_rx_", "ring_tx_")):
            ok = where == "north" and pin["x"] > row_right
        else:
            ok = where == "south" and pin["x"] < keepout[0]
        if pin["layer"] not in SIGNAL_LAYERS:
            ok = False
        if not ok:
            wrong.append(f"{name} ({where}, {pin['layer']})")
    checks.check("pins", not wrong, f"{len(pins)} pins on their sides" if not wrong else f"{len(wrong)} misplaced, such as {wrong[0]}")

    # routing layers
    top = settings.get("MAX_ROUTING_LAYER")
    checks.check("routing layers", top == TOP_SIGNAL_LAYER, f"MAX_ROUTING_LAYER is {top}")

    # scan chains
    loads_of = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            loads_of[(inst, pin)] = net
    lengths = {}
    problems = []
    for chain in range(CHAINS):
        start = loads_of.get(("PIN", f"scan_in[{chain}]"))
        flops, end = trace_chain(start, nets, components, loads_of) if start else ([], None)
        if end != f"scan_out[{chain}]" or not flops:
            problems.append(f"chain {chain} ends at {end} after {len(flops)} flops")
        lengths[chain] = len(flops)
    scan_flops = sum(1 for item in components.values() if item["master"].startswith("SDF"))
    core_lengths = [lengths[chain] for chain in range(CHAINS - 1)]
    if not problems and max(core_lengths) - min(core_lengths) > 1:
        problems.append(f"core chains from {min(core_lengths)} to {max(core_lengths)} flops")
    if not problems and sum(lengths.values()) != scan_flops:
        problems.append(f"{sum(lengths.values())} of {scan_flops} scan flops on chains")
    checks.check("scan chains", not problems,
                 f"{CHAINS} chains of {min(core_lengths)} to {max(core_lengths)} flops, ring chain {lengths[CHAINS - 1]}"
                 if not problems else "; ".join(problems[:3]))

    print(f"check_floorplan: {checks.passed} passed, {checks.failed} failed")
    sys.exit(1 if checks.failed else 0)


if __name__ == "__main__":
    main()
