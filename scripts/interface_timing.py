#!/usr/bin/env python3
"""Tile timing at the pixel ports, from a bench log with the port monitor's events."""

import argparse
import collections
import re
import sys

PIXELS = 1936
BEATS = 256
ROW_BEATS = 16
STREAMS = {"hist": "history", "col": "colour"}


class TimingError(Exception):
    pass


def read_log(path):
    """The bench's banner, verdict and tile cycles, and the monitor's events by kind."""
    try:
        text = open(path, errors="replace").read()
    except OSError as error:
        raise TimingError(f"can't read {path}: {error}")
    banner = re.search(r"^dnr_tile_tb: test (\S+), seed (\d+), .*, (\d+) lanes$", text, re.M)
    if not banner:
        raise TimingError(f"{path} has no bench banner")
    if not re.search(r"^BENCH PASS$", text, re.M):
        raise TimingError(f"the bench run in {path} did not pass")
    bench_cycles = re.search(r"^FIGURE tile_cycles (\d+)$", text, re.M)
    if not bench_cycles:
        raise TimingError(f"{path} has no FIGURE tile_cycles line")

    events = collections.defaultdict(list)
    for number, line in enumerate(text.splitlines(), 1):
        if not line.startswith("PORT "):
            continue
        match = re.fullmatch(r"PORT (\d+) (in_ready|in|hist|col) ([01xz])|PORT (\d+) (hist_wait|col_wait)", line)
        if not match:
            raise TimingError(f"{path}:{number}: line does not parse: {line!r}")
        if match.group(1):
            events[match.group(2)].append((int(match.group(1)), match.group(3)))
        else:
            events[match.group(5)].append((int(match.group(4)), None))
    for kind, meaning in (("in", "ingress beats"), ("in_ready", "in_ready changes"), ("hist", "history beats"),
                          ("col", "colour beats")):
        if not events[kind]:
            raise TimingError(f"{path} has no {meaning} of the port monitor")
    return banner.group(1), int(banner.group(2)), int(banner.group(3)), int(bench_cycles.group(1)), events


def split_tiles(beats, size, name):
    """Edges of the beats grouped into tiles, each opened by a beat with the first flag."""
    tiles = []
    for edge, first in beats:
        if first == "1":
            tiles.append([])
        elif not tiles:
            raise TimingError(f"a {name} beat at edge {edge} comes before the first tile start")
        tiles[-1].append(edge)
    for number, tile in enumerate(tiles):
        if len(tile) != size:
            raise TimingError(f"tile {number} has {len(tile)} {name} beats, not {size}")
    return tiles


def first_after(changes, edge, level):
    for change, value in changes:
        if change > edge and (value == "1") == level:
            return change
    return None


def measure(events, bench_cycles):
    """Each figure for every tile (or pair of tiles) in which the log shows it."""
    ingress = split_tiles(events["in"], PIXELS, "ingress")
    if len(ingress) < 2:
        raise TimingError(f"{len(ingress)} tile in the log, two or more needed for a period")
    egress = {kind: split_tiles(events[kind], BEATS, STREAMS[kind]) for kind in STREAMS}
    for kind, tiles in egress.items():
        if len(tiles) != len(ingress):
            raise TimingError(f"{len(tiles)} {STREAMS[kind]} tiles for {len(ingress)} ingress tiles")
    for kind in STREAMS:
        waits = events[f"{kind}_wait"]
        if waits:
            raise TimingError(f"the {STREAMS[kind]} sink was not ready for an offered beat at {len(waits)} edge(s), "
                              f"the first at edge {waits[0][0]}, so the figures are not those of sinks that are "
                              "always ready")

    # The bench counts its tile cycles between the last two start beats, so the monitor must agree.
    starts = [tile[0] for tile in ingress]
    if starts[-1] - starts[-2] != bench_cycles:
        raise TimingError(f"the last two tile starts are {starts[-1] - starts[-2]} edges apart in the monitor's "
                          f"events, while the bench counts {bench_cycles} cycles")

    figures = collections.defaultdict(list)
    lasts = [tile[-1] for tile in ingress]
    for number, last in enumerate(lasts):
        for kind, name in STREAMS.items():
            beats = egress[kind][number]
            figures[f"first {name} beat"].append(beats[0] - last)
            figures[f"last {name} beat"].append(beats[-1] - last)
            figures[f"{name} beats apart"].append(tuple(sorted(collections.Counter(
                later - earlier for earlier, later in zip(beats, beats[1:])).items())))
            if kind == "hist":
                rows = set(beats[row + ROW_BEATS] - beats[row] for row in range(0, BEATS - ROW_BEATS, ROW_BEATS))
                if len(rows) != 1:
                    raise TimingError(f"the history rows of tile {number} are not evenly spaced: "
                                      f"{', '.join(str(row) for row in sorted(rows))} edges apart")
                figures["history rows (16 beats each) apart"].append(rows.pop())
        if number + 1 == len(lasts):
            continue

        fall = first_after(events["in_ready"], last, False)
        rise = first_after(events["in_ready"], fall, True) if fall is not None else None
        if fall is None or rise is None or rise > lasts[number + 1]:
            raise TimingError(f"in_ready does not fall and rise again between the last beats of tiles {number} "
                              f"and {number + 1} (edges {last} and {lasts[number + 1]})")
        period = lasts[number + 1] - last
        figures["tile period"].append(period)
        figures["in_ready low in a period"].append(rise - fall)
        figures["in_ready high in a period"].append(period - (rise - fall))
        figures["in_ready high again for the next tile"].append(rise - last)
    return len(ingress), figures


def settle(figures):
    """The one value of each figure; a figure that differs between tiles fails."""
    values = {}
    for name, seen in figures.items():
        if len(set(seen)) != 1:
            raise TimingError(f"{name} differs between tiles: {', '.join(str(value) for value in seen)}")
        values[name] = seen[0]
    return values


def spacing(counts):
    return ", ".join(f"{gap:,} ({times} times)" for gap, times in counts)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="simulator output of the bench with tests/interface/dnr_port_monitor.sv bound")
    parser.add_argument("--lanes", type=int, help="lane count that the configuration elaborates with")
    args = parser.parse_args()

    try:
        test, seed, lanes, bench_cycles, events = read_log(args.log)
        if args.lanes is not None and lanes != args.lanes:
            raise TimingError(f"the bench ran with {lanes} lanes, the configuration has {args.lanes}")
        tiles, figures = measure(events, bench_cycles)
        values = settle(figures)
    except TimingError as error:
        print(f"FAIL interface timing: {error}")
        return 1

    rows = [("lanes", lanes)] + [(name, values[name]) for name in (
        "tile period", "in_ready low in a period", "first history beat", "last history beat",
        "history rows (16 beats each) apart", "first colour beat", "last colour beat",
        "in_ready high again for the next tile")]
    print(f"Tile timing of the {test} test (seed {seed}), in clk cycles, from {args.log}.")
    print(f"Every figure is the same in all {tiles} tiles (the period and in_ready in all {tiles - 1} pairs of tiles).")
    print("From the first history beat on, the figures count from the edge that takes the tile's last ingress beat.")
    print()
    for name, value in rows:
        print(f"{name:<44}  {value:>8,}")
    print()
    print(f"in_ready high in a period: {values['in_ready high in a period']:,}")
    print(f"history beats apart: {spacing(values['history beats apart'])}")
    print(f"colour beats apart: {spacing(values['colour beats apart'])}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
