#!/usr/bin/env python3
"""Which spare islands, ECO cells and nets lie in the windows that sign-off's sampled drc has checked."""

import argparse
import glob
import hashlib
import json
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "own"))

from netlist import CELL_LEFS, CheckError, open_text, read_lef  # noqa: E402

NAME = "drc coverage"
ISLAND_CELL = re.compile(r"^spare_(\d+)_([a-z0-9]+)_(\d+)$")
WINDOW_NOTE = re.compile(r"ran on (\d+) of the die's (\d+) windows")
WINDOW_FILE = re.compile(r"window(\d+)\.gds$")
ROTATED = {"E", "W", "FE", "FW"}
ROUTING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}

# A window holds what touches its tile grown by about 0.6 um, and keeps wires and cells whole.
# Its layer boxes therefore reach past the window, and a few shapes lie wholly outside it: a cell
# kept whole, and in the last windows of a draw one row-end tap cell farther off (about 30 shapes,
# up to 11% of a small window's). A window is placed on the tile that the fewest of its shapes
# miss, which must be at most a quarter of them and at most half of what any other tile misses.
# Over nine draws of 145 and 160 windows the next tile missed 2.3 times as many at the closest.
BORDER_UM = 1.0
STRAY_SHARE = 0.25
NEXT_TILE_FACTOR = 2.0


def plain(name):
    return name.replace("\\", "")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_list(path, what):
    with open_text(path) as source:
        names = [plain(line.strip()) for line in source if line.strip() and not line.startswith("#")]
    if not names:
        raise CheckError(f"{path} names no {what}")
    return names


# layout

def statements(source, end):
    """The statements of one DEF section, each a list of words up to its semicolon."""
    words = []
    for line in source:
        if line.startswith(end):
            return
        words += line.split()
        if words and words[-1] == ";":
            yield words
            words = []
    raise CheckError(f"the DEF ends inside its {end[4:]} section")


def route_boxes(words, name):
    """Boxes of a net's wires (centre lines), vias (their points) and patches, in DEF units."""
    boxes = []
    routing = False
    position = None
    index = 0
    try:
        while index < len(words):
            word = words[index]
            if word == "+":
                routing = words[index + 1] in ROUTING
                position = None
                index += 3 if routing else 1
            elif not routing:
                index += 1
            elif word == "NEW":
                position = None
                index += 2
            elif word == "(":
                close = words.index(")", index)
                x = position[0] if words[index + 1] == "*" else int(words[index + 1])
                y = position[1] if words[index + 2] == "*" else int(words[index + 2])
                if position is not None and words[index - 1] != "VIRTUAL":
                    boxes.append((min(position[0], x), min(position[1], y), max(position[0], x), max(position[1], y)))
                position = (x, y)
                index = close + 1
            elif word == "RECT":
                dx1, dy1, dx2, dy2 = (int(value) for value in words[index + 2:index + 6])
                boxes.append((position[0] + dx1, position[1] + dy1, position[0] + dx2, position[1] + dy2))
                index += 7
            elif word in ("MASK", "STYLE", "TAPERRULE"):
                index += 2
            elif word in ("VIRTUAL", "TAPER", ";"):
                index += 1
            else:
                boxes.append((position[0], position[1], position[0], position[1]))
                index += 1
    except (ValueError, IndexError, TypeError):
        raise CheckError(f"the routing of net {name} does not parse")
    return boxes


def read_layout(path, wanted_cells, wanted_nets):
    """Die, spare islands, the wanted cells' placements and the wanted nets' routing."""
    die = None
    dbu = None
    placed = {}
    routes = {}
    with open_text(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and len(words) >= 4:
                dbu = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.match(r"^-?\d+$", word)]
                if len(numbers) != 4:
                    raise CheckError(f"{path} gives its die as other than a rectangle")
                die = tuple(numbers)
            elif words[0] == "COMPONENTS":
                for statement in statements(source, "END COMPONENTS"):
                    name = plain(statement[1])
                    if not (ISLAND_CELL.match(name) or name in wanted_cells):
                        continue
                    if "PLACED" not in statement and "FIXED" not in statement:
                        raise CheckError(f"cell {name} is not placed")
                    at = statement.index("PLACED") if "PLACED" in statement else statement.index("FIXED")
                    placed[name] = (statement[2], int(statement[at + 2]), int(statement[at + 3]), statement[at + 5])
            elif words[0] == "NETS":
                for statement in statements(source, "END NETS"):
                    name = plain(statement[1])
                    if name in wanted_nets:
                        routes[name] = route_boxes(statement, name)
    if die is None or dbu is None:
        raise CheckError(f"{path} gives no die or no units")
    return die, dbu, placed, routes


def cell_box(place, masters, dbu):
    master, x, y, orient = place
    if master not in masters:
        raise CheckError(f"master {master} is in no LEF file")
    width = round(masters[master].width * dbu)
    height = round(masters[master].height * dbu)
    if orient in ROTATED:
        width, height = height, width
    return (x, y, x + width, y + height)


# windows

class Grid:
    """The die's windows: tiles of equal size, as square as the window count allows."""

    def __init__(self, die, dbu, count):
        self.x0, self.y0, x1, y1 = die
        self.width, self.height = x1 - self.x0, y1 - self.y0
        pairs = [(columns, count // columns) for columns in range(1, count + 1) if count % columns == 0]
        self.columns, self.rows = min(pairs, key=lambda pair: abs(math.log(self.width / pair[0] * pair[1]
                                                                          / self.height)))
        self.dbu = dbu

    def tile_um(self, column, row):
        return (self.x0 / self.dbu + column * self.width / self.columns / self.dbu,
                self.y0 / self.dbu + row * self.height / self.rows / self.dbu,
                self.x0 / self.dbu + (column + 1) * self.width / self.columns / self.dbu,
                self.y0 / self.dbu + (row + 1) * self.height / self.rows / self.dbu)

    def span(self, low, high, origin, size, count):
        """Tile indexes that an interval needs: all of them, or for a point any one (a point on an edge)."""
        low, high = (low - origin) * count, (high - origin) * count
        if high < 0 or low > size * count:
            return None
        first, last = max(0, low // size), min(count - 1, high // size)
        if high > low:
            if high % size == 0:
                last = min(last, high // size - 1)
            return [[index] for index in range(first, last + 1)]
        if low % size == 0 and 0 < low // size < count:
            return [[low // size - 1, low // size]]
        return [[min(first, count - 1)]]

    # Only the tile itself counts as checked. Its border gives the deck context, so a cell in the
    # border is left to the neighbouring tile.
    def covered(self, box, tiles):
        columns = self.span(box[0], box[2], self.x0, self.width, self.columns)
        rows = self.span(box[1], box[3], self.y0, self.height, self.rows)
        if columns is None or rows is None:
            return False
        return all(any((column, row) in tiles for column in group for row in rows_group)
                   for group in columns for rows_group in rows)

    def touched(self, box, tiles):
        columns = self.span(box[0], box[2], self.x0, self.width, self.columns) or []
        rows = self.span(box[1], box[3], self.y0, self.height, self.rows) or []
        return any((column, row) in tiles for group in columns for column in group
                   for rows_group in rows for row in rows_group)


def window_tile(path, grid, pya):
    """The tile that a window GDS holds: the one that every shape of the window touches."""
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError(f"{path} does not read: {str(error).splitlines()[0]}")
    if len(layout.top_cells()) != 1:
        raise CheckError(f"{path} has {len(layout.top_cells())} top cells")
    top = layout.top_cell()
    unit = layout.dbu
    die = grid.tile_um(0, 0)[:2] + grid.tile_um(grid.columns - 1, grid.rows - 1)[2:]
    layers = []
    tile_width, tile_height = grid.width / grid.columns / grid.dbu, grid.height / grid.rows / grid.dbu
    for index in layout.layer_indexes():
        box = top.bbox_per_layer(index)
        if box.empty():
            continue
        box = (box.left * unit, box.bottom * unit, box.right * unit, box.top * unit)
        if all(abs(a - b) < 0.01 for a, b in zip(box, die)):
            continue
        layers.append((index, box))
    if not layers:
        raise CheckError(f"{path} holds no shape")

    # Candidates: the tile that holds the most shape centres, and its neighbours. A layer's box
    # does not narrow them, since one cell kept whole can reach past the border on a layer that
    # holds nothing else.
    centres = {}
    for index, _ in layers:
        for shape in top.shapes(index).each():
            centre = shape.bbox().center()
            key = (math.floor((centre.x * unit - die[0]) / tile_width),
                   math.floor((centre.y * unit - die[1]) / tile_height))
            centres[key] = centres.get(key, 0) + 1
    (best_column, best_row), _ = max(centres.items(), key=lambda item: (item[1], item[0]))
    columns = range(max(0, best_column - 1), min(grid.columns, best_column + 2))
    rows = range(max(0, best_row - 1), min(grid.rows, best_row + 2))

    # every candidate tile, by the shapes that miss it
    shapes = sum(top.shapes(index).size() for index, _ in layers)
    misses = []
    for column in columns:
        for row in rows:
            x0, y0, x1, y1 = grid.tile_um(column, row)
            grown = pya.Box(math.floor((x0 - BORDER_UM) / unit), math.floor((y0 - BORDER_UM) / unit),
                            math.ceil((x1 + BORDER_UM) / unit), math.ceil((y1 + BORDER_UM) / unit))
            missing = 0
            for index, box in layers:
                if not (grown.contains(pya.Point(round(box[0] / unit), round(box[1] / unit)))
                        and grown.contains(pya.Point(round(box[2] / unit), round(box[3] / unit)))):
                    touching = pya.Region(top.begin_shapes_rec_touching(index, grown)).count()
                    missing += top.shapes(index).size() - touching
            misses.append((missing, (column, row)))
    misses.sort()
    fewest = misses[0][0]
    found = [tile for missing, tile in misses if missing == fewest and missing <= STRAY_SHARE * shapes]
    if len(found) == 1 and len(misses) > 1 and fewest * NEXT_TILE_FACTOR > misses[1][0]:
        raise CheckError(f"{path} lies between tiles: {fewest} of {shapes} shapes miss {found[0]}, "
                         f"{misses[1][0]} miss {misses[1][1]}")
    if len(found) != 1:
        raise CheckError(f"{path} matches {len(found)} tiles of the {grid.columns} by {grid.rows} window grid "
                         f"(fewest shapes off a tile: {fewest} of {shapes})")
    return found[0]


def read_draw(folder, grid_for, def_hash, pya):
    report_path = os.path.join(folder, "report.json")
    with open_text(report_path) as source:
        try:
            report = json.load(source)
        except json.JSONDecodeError as error:
            raise CheckError(f"{report_path} does not parse: {error}")
    drc = report.get("checks", {}).get("drc")
    if not drc or "status" not in drc:
        raise CheckError(f"{report_path} holds no drc result")
    notes = [WINDOW_NOTE.search(note) for note in drc.get("notes", [])]
    notes = [note for note in notes if note]
    if len(notes) != 1:
        raise CheckError(f"{report_path} gives no window count of the drc sample")
    sampled, total = int(notes[0].group(1)), int(notes[0].group(2))
    drawn_on = [digest for path, digest in report.get("inputs", {}).items() if path.endswith(".def")]
    if def_hash not in drawn_on:
        raise CheckError(f"{folder} was not drawn on this DEF")

    files = glob.glob(os.path.join(folder, "drc", "window*.gds"))
    files = sorted((path for path in files if WINDOW_FILE.search(path)),
                   key=lambda path: int(WINDOW_FILE.search(path).group(1)))
    if len(files) != sampled:
        raise CheckError(f"{folder} holds {len(files)} window GDS files, its report {sampled}")
    grid = grid_for(total)
    tiles = {}
    for path in files:
        tile = window_tile(path, grid, pya)
        if tile in tiles:
            raise CheckError(f"{path} and {tiles[tile]} hold the same tile {tile}")
        tiles[tile] = path
    return {"folder": folder, "status": drc["status"], "total": total, "tiles": set(tiles), "grid": grid}


# coverage

def coverage(grid, tiles, islands, cell_boxes, net_boxes):
    drawn_islands = {index for index, boxes in islands.items() if all(grid.covered(box, tiles) for box in boxes)}
    partly = {index for index, boxes in islands.items() if index not in drawn_islands
              and any(grid.touched(box, tiles) for box in boxes)}
    cells = {name for name, box in cell_boxes.items() if grid.covered(box, tiles)}
    nets = {name for name, boxes in net_boxes.items() if all(grid.covered(box, tiles) for box in boxes)}
    return drawn_islands, partly, cells, nets


def share(part, whole):
    return f"{len(part)} of {len(whole)} ({100 * len(part) / len(whole):.0f}%)" if whole else "-"


def print_list(title, names):
    print(f"{title} ({len(names)}):")
    line = " "
    for name in names:
        if len(line) + len(name) > 100:
            print(line)
            line = " "
        line += " " + name
    print(line if names else "  none")


def run(args):
    try:
        import pya
    except ImportError:
        try:
            import klayout.db as pya
        except ImportError:
            raise CheckError("this Python has no klayout module")
    if not 0 <= args.min_share <= 1:
        raise CheckError(f"--min-share {args.min_share} is not a share")
    cells = read_list(args.cells, "cell") if args.cells else []
    nets = read_list(args.nets, "net") if args.nets else []
    masters = read_lef(args.lef)

    die, dbu, placed, routes = read_layout(args.def_file, set(cells), set(nets))
    missing = [name for name in cells if name not in placed]
    if missing:
        raise CheckError(f"{len(missing)} listed cell(s) missing from the DEF: {' '.join(missing[:5])}")
    missing = [name for name in nets if name not in routes]
    if missing:
        raise CheckError(f"{len(missing)} listed net(s) missing from the DEF: {' '.join(missing[:5])}")
    unrouted = [name for name in nets if not routes[name]]
    if unrouted:
        raise CheckError(f"listed net(s) without routing: {' '.join(unrouted[:5])}")
    islands = {}
    for name, place in placed.items():
        match = ISLAND_CELL.match(name)
        if match:
            islands.setdefault(int(match.group(1)), []).append(cell_box(place, masters, dbu))
    if not islands:
        raise CheckError(f"{args.def_file} holds no spare island")
    cell_boxes = {name: cell_box(placed[name], masters, dbu) for name in cells}
    net_boxes = {name: routes[name] for name in nets}

    def_hash = sha256(args.def_file)
    grids = {}

    def grid_for(total):
        if total not in grids:
            grids[total] = Grid(die, dbu, total)
        return grids[total]

    draws = [read_draw(folder, grid_for, def_hash, pya) for folder in args.draws]
    if len(grids) != 1:
        raise CheckError(f"the draws split the die into different window counts: {sorted(grids)}")
    grid = next(iter(grids.values()))
    union = set().union(*(draw["tiles"] for draw in draws))

    # table
    print(f"die {die[2] / dbu:.2f} by {die[3] / dbu:.2f} um in {grid.columns} by {grid.rows} windows of "
          f"{grid.width / grid.columns / dbu:.3f} by {grid.height / grid.rows / dbu:.3f} um")
    header = ("draw", "drc", "windows", "islands drawn", "islands partly", "ECO cells drawn", "nets drawn")
    rows = []
    for draw in draws + [{"folder": "union", "status": "", "tiles": union}]:
        drawn_islands, partly, drawn_cells, drawn_nets = coverage(grid, draw["tiles"], islands, cell_boxes,
                                                                  net_boxes)
        rows.append((os.path.basename(os.path.normpath(draw["folder"])), draw["status"],
                     f"{len(draw['tiles'])} of {grid.columns * grid.rows}", share(drawn_islands, islands),
                     str(len(partly)), share(drawn_cells, cell_boxes), share(drawn_nets, net_boxes)))
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    for row in [header, tuple("-" * width for width in widths)] + rows:
        print("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())

    # unchecked
    print_list("islands not drawn, partly drawn marked *",
               [f"{index}{'*' if index in partly else ''}" for index in sorted(islands) if index not in drawn_islands])
    if cell_boxes:
        print_list("ECO cells not drawn", [name for name in cells if name not in drawn_cells])
    if net_boxes:
        print_list("nets not fully drawn", [name for name in nets if name not in drawn_nets])

    failures = [f"{row[0]} drc {row[1]}" for row in rows[:-1] if row[1] != "pass"]
    if len(drawn_islands) < args.min_share * len(islands):
        failures.append(f"islands drawn {share(drawn_islands, islands)}, below {args.min_share:.0%}")
    if cell_boxes and len(drawn_cells) < args.min_share * len(cell_boxes):
        failures.append(f"ECO cells drawn {share(drawn_cells, cell_boxes)}, below {args.min_share:.0%}")
    if len(drawn_nets) < len(net_boxes):
        failures.append(f"{len(net_boxes) - len(drawn_nets)} of {len(net_boxes)} listed net(s) not fully drawn")
    summary = (f"{len(draws)} draw(s), {len(union)} of {grid.columns * grid.rows} windows, islands "
               f"{share(drawn_islands, islands)}"
               + (f", ECO cells {share(drawn_cells, cell_boxes)}" if cell_boxes else "")
               + (f", nets {share(drawn_nets, net_boxes)}" if net_boxes else ""))
    if failures:
        print(f"FAIL {NAME}: {'; '.join(failures)} ({summary})")
        return 1
    print(f"PASS {NAME}: {summary}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF that the draws checked")
    parser.add_argument("--draws", nargs="+", required=True, help="output folders of drc-only sign-off runs")
    parser.add_argument("--lef", nargs="+", default=CELL_LEFS, help="cell LEFs for the masters' sizes")
    parser.add_argument("--cells", help="ECO cells, one name a line")
    parser.add_argument("--nets", help="nets that must lie wholly in drawn windows, one name a line")
    parser.add_argument("--min-share", type=float, default=0.5)
    args = parser.parse_args()
    try:
        return run(args)
    except CheckError as error:
        print(f"FAIL {NAME}: can't run, {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
