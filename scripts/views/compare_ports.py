#!/usr/bin/env python3
"""Compare the port timing of a Liberty view with that of the routed block at the same corner."""

import argparse
import math
import re
import sys

LINE = re.compile(r"^(INPUT|OUTPUT) (\S+) (rise|fall) (setup|late) (\S+) (hold|early) (\S+)$")


def read_ports(path):
    figures = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise SystemExit(f"FAIL view timing: {error}")
    for line in lines:
        match = LINE.match(line)
        if not match:
            continue
        kind, port, edge, first, first_value, second, second_value = match.groups()
        for check, value in ((first, first_value), (second, second_value)):
            try:
                number = float(value)
            except ValueError:
                raise SystemExit(f"FAIL view timing: {path}: unparsed figure in: {line}")
            figures[(port, edge, check)] = number
    if not figures:
        raise SystemExit(f"FAIL view timing: {path} holds no port figures")
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("routed", help="port figures of the routed block (port_timing.tcl)")
    parser.add_argument("view", help="port figures of the Liberty view (port_timing.tcl)")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--tolerance", type=float, default=3.0, help="ps")
    args = parser.parse_args()

    routed = read_ports(args.routed)
    view = read_ports(args.view)
    missing = sorted(set(routed) ^ set(view))
    if missing:
        print(f"FAIL view timing {args.corner}: figures in one report only: {missing[:4]}")
        return 1

    worst = 0.0
    failed = 0
    print(f"{'port':<16} {'edge':<5} {'check':<6} {'routed ps':>10} {'view ps':>10} {'diff':>7}")
    for key in sorted(routed):
        port, edge, check = key
        difference = view[key] - routed[key]
        finite = math.isfinite(routed[key]) and math.isfinite(view[key])
        bad = not finite or abs(difference) > args.tolerance
        failed += bad
        if finite:
            worst = max(worst, abs(difference))
        print(f"{port:<16} {edge:<5} {check:<6} {routed[key]:>10.2f} {view[key]:>10.2f} {difference:>+7.2f}"
              + ("  unconstrained" if not finite else "  over" if bad else ""))
    verdict = "FAIL" if failed else "PASS"
    print(f"{verdict} view timing {args.corner}: {len(routed)} figures of {len({k[0] for k in routed})} ports, "
          f"largest difference {worst:.2f} ps (tolerance {args.tolerance:g} ps)"
          + (f", {failed} over or unconstrained" if failed else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
