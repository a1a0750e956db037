#!/usr/bin/env python3
"""Gap between the flow's hold slack and sign-off's, end by end, and the hold margins it gives."""

import argparse
import math
import sys

KINDS = ("scan input", "data input", "macro input")
NEAR_PS = 40.0


class GapError(Exception):
    pass


def read_slacks(path):
    """Hold slack in ps by pin, with the pin's kind, from flow/hold_slack.tcl's table."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise GapError(f"can't read {path}: {error}")
    if not lines or lines[0].split("\t") != ["pin", "kind", "slack_ps"]:
        raise GapError(f"{path} has no header line")
    slacks = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            pin, kind, slack = fields[0], fields[1], float(fields[2])
        except (IndexError, ValueError):
            raise GapError(f"{path}:{number}: line does not parse: {line!r}")
        if len(fields) != 3 or not math.isfinite(slack):
            raise GapError(f"{path}:{number}: line does not parse: {line!r}")
        slacks[pin] = ("scan input" if kind == "SI" else "data input" if kind == "D" else "macro input", slack)
    if not slacks:
        raise GapError(f"{path} lists no pins")
    return slacks


def quantile(values, share):
    return values[min(len(values) - 1, int(len(values) * share))]


def gaps(flow, signoff):
    """Sign-off's slack less the flow's, for ends that the flow holds within NEAR_PS."""
    missing = [pin for pin in flow if pin not in signoff]
    if len(missing) > 0.01 * len(flow):
        raise GapError(f"{len(missing)} of {len(flow)} pins have no sign-off slack, e.g. {missing[0]}")
    result = {kind: [] for kind in KINDS}
    for pin, (kind, slack) in flow.items():
        if pin in signoff and slack <= NEAR_PS:
            result[kind].append(signoff[pin][1] - slack)
    for values in result.values():
        values.sort()
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="hold slack on sign-off's parasitics at FF")
    parser.add_argument("--placed", required=True, help="hold slack after the clock tree, placement parasitics")
    parser.add_argument("--routed", required=True, help="hold slack after routing, the flow's extraction")
    parser.add_argument("--label", required=True, help="the run that the tables belong to")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        signoff = read_slacks(args.signoff)
        stages = [("after the clock tree", read_slacks(args.placed)), ("after routing", read_slacks(args.routed))]
        tables = [(name, gaps(slacks, signoff)) for name, slacks in stages]
    except GapError as error:
        print(f"FAIL hold gap: {error}")
        return 1

    rows = []
    worst = {}
    for name, by_kind in tables:
        for kind in KINDS:
            values = by_kind[kind]
            if not values:
                rows.append(f"{name:<22}  {kind:<11}  {0:>6}  {'-':>8}  {'-':>8}  {'-':>8}  {'-':>8}")
                continue
            rows.append(f"{name:<22}  {kind:<11}  {len(values):>6}  {values[0]:>8.1f}  "
                        f"{quantile(values, 0.001):>8.1f}  {quantile(values, 0.01):>8.1f}  {quantile(values, 0.5):>8.1f}")
        register_ends = sorted(by_kind["scan input"] + by_kind["data input"])
        all_ends = sorted(register_ends + by_kind["macro input"])
        if not register_ends:
            print(f"FAIL hold gap: no register ends within {NEAR_PS:.0f} ps {name}")
            return 1
        worst[name] = (quantile(register_ends, 0.01), all_ends[0])

    placed_margin = math.ceil(-worst["after the clock tree"][0])
    routed_margin = math.ceil(-worst["after routing"][1]) + 1
    rule = "======================  ===========  ======  ========  ========  ========  ========"
    lines = [
        f"Hold slack of sign-off less that of the flow, in ps, at FF, for every end that the flow holds within",
        f"{NEAR_PS:.0f} ps ({args.label}). A negative gap is sign-off reading less slack than the flow.",
        "",
        rule,
        "flow stage              end          ends    worst     0.1%      1%        median",
        rule,
        *rows,
        rule,
        "",
        f"Hold margin of the repairs before routing: {placed_margin} ps, the 1% gap of register ends after the",
        f"clock tree. Hold margin of the routed repair: {routed_margin} ps, the worst gap after routing and 1 ps.",
    ]
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"PASS hold gap: HOLD_SLACK_MARGIN {placed_margin} ps, ROUTED_HOLD_MARGIN_PS {routed_margin} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
