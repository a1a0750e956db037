#!/usr/bin/env python3
"""Copies of a DEF with spare islands added, their outputs open, and one more copy in which a
spare-named scan flop drives a logic input."""

import argparse
import os
import re
import sys

from netlist import SPARE, CheckError, read_def, read_lef, run_check, spare_cells

NAME = "spare copies"
SCAN_FLOP = "SDFHx1_ASAP7_75t_R"
ISLAND = [("inv", "INVx2"), ("inv", "INVx2"), ("buf", "BUFx2"), ("buf", "BUFx2"), ("nand", "NAND2x1"),
          ("nand", "NAND2x1"), ("nor", "NOR2x1"), ("nor", "NOR2x1"), ("aoi", "AOI22x1"), ("oai", "OAI22x1"),
          ("xor", "XOR2x1"), ("flop", SCAN_FLOP.split("_")[0]), ("tiehi", "TIEHIx1"), ("tielo", "TIELOx1")]
LOADED_FLOP = "spare_bad_flop"


def island(name, masters, tie_net, own_ties):
    """Components, net pins and loaded cells of one island; own_ties ties its inputs to its own TIELO."""
    components = []
    pins = {}
    counts = {}
    for kind, cell in ISLAND:
        counts[kind] = counts.get(kind, 0) + 1
        instance = f"spare_{name}_{kind}{counts[kind]}"
        master = f"{cell}_ASAP7_75t_R"
        if master not in masters:
            raise CheckError(f"no LEF for {master}")
        components.append((instance, master))
        for pin, direction in sorted(masters[master].directions.items()):
            if direction == "INPUT":
                pins.setdefault(f"spare_{name}_tielo1_L" if own_ties else tie_net, []).append((instance, pin))
    if own_ties:
        pins[f"spare_{name}_tielo1_L"].insert(0, (f"spare_{name}_tielo1", "L"))
        return components, pins, []
    # an output alone on its net counts as open
    pins[f"spare_{name}_inv1_Y"] = [(f"spare_{name}_inv1", "Y")]
    return components, pins, []


def plain(name):
    return re.fullmatch(r"[A-Za-z0-9_]+", name) and not SPARE.match(name)


def logic_input(design):
    """A NAND2 input of the block, under a plain name, which the loaded flop takes over."""
    for instance in sorted(design.instances):
        if design.instances[instance].startswith("NAND2") and plain(instance):
            if "A" in design.connections.get(instance, {}):
                return instance, "A"
    raise CheckError(f"{design.source} has no NAND2 cell to load the spare flop with")


def write_copy(source, path, components, net_pins, known_nets, moved=None):
    """The DEF with components and net pins added; moved takes one pin off its net."""
    pending = {net: pins for net, pins in net_pins.items() if net in known_nets}
    new_nets = [net for net in net_pins if net not in known_nets]
    moved_text = f"( {moved[0]} {moved[1]} )" if moved else None
    moved_done = moved is None
    section = None
    with open(source, errors="replace") as lines, open(path + ".partial", "w") as out:
        for line in lines:
            words = line.split()
            if words[:1] == ["COMPONENTS"]:
                line = f"COMPONENTS {int(words[1]) + len(components)} ;\n"
            elif words[:2] == ["END", "COMPONENTS"]:
                for instance, master in components:
                    out.write(f"    - {instance} {master} + SOURCE USER + UNPLACED ;\n")
            elif words[:1] == ["NETS"]:
                section = "NETS"
                line = f"NETS {int(words[1]) + len(new_nets)} ;\n"
            elif words[:2] == ["END", "NETS"]:
                for net in new_nets:
                    joined = " ".join(f"( {instance} {pin} )" for instance, pin in net_pins[net])
                    out.write(f"    - {net} {joined} + USE SIGNAL ;\n")
                section = None
            elif section == "NETS":
                if words[:1] == ["-"] and words[1] in pending:
                    joined = " ".join(f"( {instance} {pin} )" for instance, pin in pending.pop(words[1]))
                    line = line.replace(f"- {words[1]} ", f"- {words[1]} {joined} ", 1)
                if moved_text and moved_text in line:
                    line = line.replace(moved_text, "", 1)
                    moved_done = True
            out.write(line)
    if pending or not moved_done:
        raise CheckError(f"{source} lacks the net {next(iter(pending))}" if pending
                         else f"no net of {source} holds {moved_text}")
    os.replace(path + ".partial", path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF", help="final or placed DEF")
    parser.add_argument("--out", required=True, help="folder for open_spares.def, loaded_spare.def and the count of "
                                                     "open spares that the checks must leave out (open_count)")
    args = parser.parse_args()

    def body():
        masters = read_lef()
        design = read_def(args.def_file)
        tie = next((instance for instance, master in sorted(design.instances.items()) if master.startswith("TIELO")
                    and plain(instance) and "L" in design.connections.get(instance, {})), None)
        if tie is None:
            raise CheckError(f"{args.def_file} has no TIELO cell of the block under a plain name")
        tie_net = design.connections[tie]["L"]
        if not plain(tie_net):
            raise CheckError(f"the net of {tie}, {tie_net}, has no plain name")

        # The first island ties its inputs to a tie cell of the block, the second to its own TIELO,
        # which drives only open spares and is left out with them.
        components, pins, loaded = island("added1", masters, tie_net, own_ties=False)
        more_components, more_pins, more_loaded = island("added2", masters, tie_net, own_ties=True)
        components += more_components
        loaded += more_loaded
        for net, members in more_pins.items():
            pins.setdefault(net, []).extend(members)
        taken = [instance for instance, _ in components + [(LOADED_FLOP, None)] if instance in design.instances]
        if taken:
            raise CheckError(f"{args.def_file} already holds {taken[0]}")
        already, _ = spare_cells(design, masters)
        open_count = len(already) + len(components) - len(loaded)
        os.makedirs(args.out, exist_ok=True)
        open_copy = os.path.join(args.out, "open_spares.def")
        write_copy(args.def_file, open_copy, components, pins, design.nets)
        print(f"{open_copy}: {len(components)} spare cells in 2 islands, inputs on {tie_net} ({tie}) or on the "
              f"island's own TIELO; with the layout's {len(already):,} the checks must leave out {open_count:,}")

        # the loaded flop: QN to a logic input, its other pins tied low
        victim = logic_input(design)
        loaded_pins = {net: list(members) for net, members in pins.items()}
        for pin, direction in sorted(masters[SCAN_FLOP].directions.items()):
            if direction == "INPUT":
                loaded_pins[tie_net].append((LOADED_FLOP, pin))
        loaded_pins[f"{LOADED_FLOP}_QN"] = [(LOADED_FLOP, "QN"), victim]
        loaded_copy = os.path.join(args.out, "loaded_spare.def")
        write_copy(args.def_file, loaded_copy, components + [(LOADED_FLOP, SCAN_FLOP)], loaded_pins, design.nets,
                   moved=victim)
        print(f"{loaded_copy}: as above, and {LOADED_FLOP} ({SCAN_FLOP}) drives {victim[0]}/{victim[1]}, "
              f"its clock on {tie_net}")
        with open(os.path.join(args.out, "open_count"), "w") as count:
            count.write(f"{open_count:,}\n")
        return 0

    return run_check(NAME, body)


if __name__ == "__main__":
    sys.exit(main())
