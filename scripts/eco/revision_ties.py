#!/usr/bin/env python3
"""Each metal revision bit on its own tie cell, into a gate of the ring node's read path."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "own"))

from netlist import (CLOCK_GATE, FLOP, INVERTER, REPEATER, CheckError, read_design, read_lef, run_check,
                     verdict)

NAME = "revision ties"
BITS = 4
REVISION_TIE = re.compile(r"^u_ring_node[./]u_revision[./]g_bit\[(\d+)\][./]g_tie[./]u_tie$")
SPARE_TIE = re.compile(r"^spare_revision_(\d+)$")
TIE = re.compile(r"^TIE(HI|LO)")
PACKET_SLOT = re.compile(r"^u_ring_node[./]packet_slot\[")
CONE_DEPTH = 24


def output_pins(design, masters, instance):
    master = masters.get(design.instances[instance])
    if master is None:
        raise CheckError(f"no LEF for {design.instances[instance]} ({instance})")
    return [pin for pin, direction in master.directions.items() if direction == "OUTPUT"]


def output_nets(design, masters, instance):
    pins = design.connections.get(instance, {})
    return [pins[pin] for pin in output_pins(design, masters, instance) if pin in pins]


def loads(design, masters, net):
    """The (instance, pin) inputs on a net; a port shows as ('PIN', name)."""
    found = []
    for instance, pin in design.nets.get(net, []):
        if instance != "PIN" and pin in output_pins(design, masters, instance):
            continue
        found.append((instance, pin))
    return found


def drivers(design, masters, net):
    found = []
    for instance, pin in design.nets.get(net, []):
        if instance == "PIN":
            if design.ports.get(pin) == "input":
                found.append((instance, pin))
        elif pin in output_pins(design, masters, instance):
            found.append((instance, pin))
    return found


def first_gate(design, masters, net, problems, depth=0):
    """The one cell past buffers that a net feeds, or None with a note of what it reaches instead."""
    targets = loads(design, masters, net)
    if len(targets) != 1:
        problems.append(f"net {net} has {len(targets)} loads")
        return None
    instance, pin = targets[0]
    if instance == "PIN":
        problems.append(f"net {net} reaches port {pin}")
        return None
    master = design.instances[instance]
    if REPEATER.match(master) and depth < CONE_DEPTH:
        outputs = output_nets(design, masters, instance)
        if not outputs:
            problems.append(f"{instance} ({master}) drives nothing")
            return None
        return first_gate(design, masters, outputs[0], problems, depth + 1)
    if INVERTER.match(master):
        problems.append(f"inverted by {instance} ({master})")
    elif TIE.match(master) or FLOP.match(master) or CLOCK_GATE.match(master):
        problems.append(f"reaches {instance} ({master}) pin {pin}, not a logic gate")
    elif masters[master].kind not in (None, "CORE"):
        problems.append(f"reaches {instance} ({master}), a {masters[master].kind} cell")
    else:
        return instance
    return None


def reaches_packet_slot(design, masters, gate, cache):
    """True if the gate's output cone, through logic alone, ends at a packet buffer register."""
    if gate in cache:
        return cache[gate]
    cache[gate] = False
    frontier = [gate]
    seen = {gate}
    for _ in range(CONE_DEPTH):
        following = []
        for instance in frontier:
            for net in output_nets(design, masters, instance):
                for load, _pin in loads(design, masters, net):
                    if load == "PIN" or load in seen:
                        continue
                    seen.add(load)
                    master = design.instances[load]
                    if FLOP.match(master):
                        if PACKET_SLOT.match(load):
                            cache[gate] = True
                            return True
                    elif not CLOCK_GATE.match(master):
                        following.append(load)
        frontier = following
        if not frontier:
            break
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat netlist (.v) or DEF")
    parser.add_argument("--expect-revision", type=int, default=0, choices=range(16), metavar="N")
    parser.add_argument("--lef", nargs="+", help="cell and macro LEF files (default: the platform's)")
    args = parser.parse_args()

    def body():
        masters = read_lef(args.lef)
        design = read_design(args.netlist)
        unknown = sorted({master for master in design.instances.values() if master not in masters})
        if unknown:
            raise CheckError(f"no LEF for {len(unknown)} cell types, such as {unknown[0]}")

        # a bit's own tie, and the tie of the other value that a metal change may move it to
        candidates = {bit: [] for bit in range(BITS)}
        for instance in design.instances:
            match = REVISION_TIE.match(instance) or SPARE_TIE.match(instance)
            if match and int(match.group(1)) < BITS:
                candidates[int(match.group(1))].append(instance)

        failures = []
        value = 0
        used_nets = {}
        cache = {}
        for bit in range(BITS):
            expected = (args.expect_revision >> bit) & 1
            problems = []
            driving = []
            for instance in candidates[bit]:
                master = design.instances[instance]
                if not TIE.match(master):
                    problems.append(f"{instance} is a {master}, not a tie cell")
                    continue
                nets = output_nets(design, masters, instance)
                if nets and loads(design, masters, nets[0]):
                    driving.append((instance, master, nets[0]))
            if not candidates[bit]:
                problems.append("no revision tie cell")
            elif not driving and not problems:
                problems.append("no tie drives a load: " + ", ".join(candidates[bit]))
            elif len(driving) > 1:
                problems.append("two ties drive loads: " + ", ".join(name for name, _, _ in driving))
            facts = []
            if len(driving) == 1 and not problems:
                tie, master, net = driving[0]
                tie_value = 1 if master.startswith("TIEHI") else 0
                value |= tie_value << bit
                facts.append(f"{master} {tie} on {net}")
                others = [f"{name} ({pin})" for name, pin in drivers(design, masters, net) if name != tie]
                if others:
                    problems.append(f"net {net} has other drivers: " + ", ".join(others))
                if net in used_nets:
                    problems.append(f"net {net} is bit {used_nets[net]}'s too")
                used_nets[net] = bit
                gate = first_gate(design, masters, net, problems)
                if gate and reaches_packet_slot(design, masters, gate, cache):
                    facts.append(f"into {gate} ({design.instances[gate]})")
                elif gate:
                    problems.append(f"{gate} ({design.instances[gate]}) is outside the read path")
                if tie_value != expected:
                    problems.append(f"ties {tie_value}, revision {args.expect_revision} needs {expected}")
            if problems:
                failures.append(bit)
            print(f"bit {bit}: " + ", ".join(facts + problems))

        if failures:
            return verdict(NAME, False, f"{len(failures)} of {BITS} bits wrong (bit {', '.join(map(str, failures))})")
        return verdict(NAME, True, f"revision {value} from {BITS} own ties into the read path, "
                                   f"{args.expect_revision} expected")

    return run_check(NAME, body)


if __name__ == "__main__":
    sys.exit(main())
