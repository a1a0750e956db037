#!/usr/bin/env python3
"""Share of flops whose clock passes an integrated clock gate."""

import argparse
import collections
import sys

from netlist import (CLOCK_GATE, FLOP, INVERTER, REPEATER, CheckError, leave_out_spares, read_design, read_lef,
                     run_check, verdict)

NAME = "gated flops"
DEPTH_LIMIT = 200


def trace_clock(design, masters, net, cache, depth=0):
    """The clock port behind a net and the gates passed on the way, the nearest first."""
    if net in cache:
        return cache[net]
    if depth > DEPTH_LIMIT:
        raise CheckError(f"clock net {net} is more than {DEPTH_LIMIT} cells from a port")
    driver = design.driver(net, masters)
    if driver is None:
        raise CheckError(f"clock net {net} has no driver")
    instance, pin = driver
    if instance == "PIN":
        result = (pin, ())
    else:
        master = design.instances[instance]
        if CLOCK_GATE.match(master):
            source = design.connections[instance].get("CLK")
        elif REPEATER.match(master) or INVERTER.match(master):
            source = design.connections[instance].get("A")
        else:
            raise CheckError(f"clock net {net} is driven by {instance} ({master}), neither a buffer nor a clock gate")
        if source is None:
            raise CheckError(f"{instance} ({master}) has an open clock input")
        port, gates = trace_clock(design, masters, source, cache, depth + 1)
        result = (port, ((instance,) + gates) if CLOCK_GATE.match(master) else gates)
    cache[net] = result
    return result


def test_enable_port(design, masters, gate):
    """The port behind a clock gate's test enable, through buffers, or None."""
    net = design.connections[gate].get("SE")
    for _ in range(DEPTH_LIMIT):
        driver = design.driver(net, masters) if net else None
        if driver is None:
            return None
        instance, pin = driver
        if instance == "PIN":
            return pin
        if not REPEATER.match(design.instances[instance]):
            return None
        net = design.connections[instance].get("A")
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="final netlist (.v) or placed DEF")
    parser.add_argument("--lef", nargs="+", help="cell and macro LEF files (default: the platform's)")
    parser.add_argument("--min-percent", type=float, default=90.0)
    args = parser.parse_args()

    def body():
        masters = read_lef(args.lef)
        design = read_design(args.design)
        leave_out_spares(design, masters)
        cache = {}
        by_port = collections.Counter()
        gated_by_port = collections.Counter()
        ungated_by_unit = collections.Counter()
        fanout = collections.Counter()
        for instance, master in design.instances.items():
            if not FLOP.match(master):
                continue
            clock = design.connections[instance].get("CLK")
            if clock is None:
                raise CheckError(f"flop {instance} has no clock connection")
            try:
                port, gates = trace_clock(design, masters, clock, cache)
            except CheckError as error:
                raise CheckError(f"flop {instance}: {error}")
            by_port[port] += 1
            if gates:
                gated_by_port[port] += 1
                fanout[gates[0]] += 1
            else:
                ungated_by_unit[instance.split(".")[0]] += 1

        flops = sum(by_port.values())
        if flops == 0:
            raise CheckError(f"{args.design} holds no flop")
        gated = sum(gated_by_port.values())
        gate_cells = sum(1 for master in design.instances.values() if CLOCK_GATE.match(master))
        print(f"{args.design}: {flops} flops, {gate_cells} clock gates, {len(fanout)} of them driving flops")
        for port in sorted(by_port):
            print(f"  {port:10} {by_port[port]:7d} flops, {gated_by_port[port]:7d} behind a gate")
        print("ungated flops by unit: " + ", ".join(f"{unit} {count}" for unit, count in ungated_by_unit.most_common()))
        # scan shift needs every gate open, which only a test enable on scan_en gives
        on_scan_enable = [gate for gate in fanout if test_enable_port(design, masters, gate) == "scan_en"]
        print(f"gates with their test enable on scan_en: {len(on_scan_enable)} of {len(fanout)}, "
              f"{sum(fanout[gate] for gate in on_scan_enable)} of {gated} gated flops behind them")
        largest = fanout.most_common(3)
        print("largest gate fanouts: " + ", ".join(f"{gate} {count}" for gate, count in largest))
        share = 100.0 * gated / flops
        return verdict(NAME, share >= args.min_percent,
                       f"{share:.2f}% ({gated} of {flops} flops), limit at least {args.min_percent:g}%")

    return run_check(NAME, body)


if __name__ == "__main__":
    sys.exit(main())
