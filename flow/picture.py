# layout pictures of dnr_tile, drawn from its DEF

import argparse
import os
import re
import subprocess
import sys
import tempfile
from dataclasses import dataclass, field

import numpy as np

BUFFERS = {"mom": "moments", "col_a": "color A", "nd": "normal-depth", "col_b": "color B"}
BANKS = ("even", "odd")
KEEPOUT_LAYERS = ("M1", "M2", "M3", "M4", "M5")

# floorplan
MACRO_COLORS = {"mom": "#6a51a3", "col_a": "#2171b5", "nd": "#238b45", "col_b": "#c84a00"}
PLACED_MACRO = "#dcdcdc"
CHANNEL_FILL = "#ffd84d"
CHANNEL_LINE = "#a06000"
KEEPOUT_FILL = "#ffd6d6"
KEEPOUT_LINE = "#cc0000"
CORE_LINE = "#707070"

# routing, one colour for each preferred direction
ROUTING_LAYERS = {"M2": "#3b6fd0", "M3": "#d0503b", "M4": "#3b6fd0", "M5": "#d0503b", "M6": "#3b6fd0", "M7": "#d0503b"}
ROUTING_FADE = 70

# units in the order of the data flow
UNITS = [
    ("u_ingress", "#e6194b"),
    ("u_temporal", "#4363d8"),
    ("u_variance", "#3cb44b"),
    ("u_buffer_ctrl", "#f58231"),
    ("u_window", "#911eb4"),
    ("u_sequencer", "#000075"),
    ("g_lane", None),
    ("u_normalize", "#9a6324"),
    ("u_egress", "#42d4f4"),
    ("u_ring_node", "#e0c000"),
]
LANE_COLORS = ["#f032e6", "#8fd400", "#b79cff", "#808000"]
SRAM_WRAPPERS = ("SRAM wrappers", "#469990")
CLOCK_TREE = ("clock tree", "#000000")
OTHERS = ("top level and buffers", "#b0b0b0")
CLOCK_TREE_NAME = re.compile(r"^(clkbuf_|clkload|clock_|sram_clock_)")
PHYSICAL_NAME = re.compile(r"^(FILLER_|TAP_|PHY_)")
PHYSICAL_MASTER = ("TAPCELL", "FILLER", "DECAP")
FLOW = ["u_ingress", "u_temporal", "u_variance", "u_window", "g_lane", "u_normalize", "u_egress"]
INGRESS_PORTS = re.compile(r"^in_(data|valid)\b")
EGRESS_PORTS = re.compile(r"^(col|hist)_(data|valid)\b")

# ECO overlay on the routed picture
SPARE_CELL = "#e0007a"
SPARE_ISLAND = "#6a0038"
REVISION_TIE = "#00a0e0"
TIE_LINE = "#002a60"
ADDED_CELL = "#20c000"
ADDED_LINE = "#0a3a00"

FONT = "DejaVu-Sans"
BOLD = "DejaVu-Sans-Bold"
MARGIN = 12
LEGEND_SIZE = 12
SWATCH = 14


def fail(message):
    sys.exit(f"picture: {message}")


# text metrics

text_sizes = {}


def measure(text, font, size):
    # MVG sets text wider than label: does at the same size, so text is measured from a trial drawing
    key = (text, font, size)
    if key not in text_sizes:
        width = inked(text, font, size)[0]
        height = inked("Mgjy[", font, size)[1]
        text_sizes[key] = (width + 1, height + 1)
    return text_sizes[key]


def inked(text, font, size):
    script = (f"viewbox 0 0 {2 * size * len(text) + 10} {4 * size}\ngravity NorthWest\nfont '{font}'\n"
              f"font-size {size}\nfill '#000000'\ntext 0,0 '{text}'\n")
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "text.mvg")
        with open(path, "w") as mvg:
            mvg.write(script)
        result = subprocess.run(["convert", "-background", "white", f"mvg:{path}", "-trim",
                                 "-format", "%X %Y %w %h", "info:"], capture_output=True, text=True, check=True)
    left, top, width, height = (int(value) for value in result.stdout.split())
    return left + width, top + height


# LEF and DEF

@dataclass
class Design:
    path: str = ""
    dbu: int = 0
    die: tuple = None
    core: tuple = None
    names: list = field(default_factory=list)
    masters: list = field(default_factory=list)
    boxes: list = field(default_factory=list)
    regions: dict = field(default_factory=dict)
    blockages: list = field(default_factory=list)
    pins: dict = field(default_factory=dict)


def read_lef(paths):
    sizes, blocks, sites = {}, set(), {}
    for path in paths:
        macro = site = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SITE" and macro is None and len(words) == 2:
                    site = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] in (macro, site):
                    macro = site = None
                elif words[0] == "CLASS" and macro and words[1] == "BLOCK":
                    blocks.add(macro)
                elif words[0] == "SIZE" and (macro or site):
                    size = (float(words[1]), float(words[3]))
                    if macro:
                        sizes[macro] = size
                    else:
                        sites[site] = size
    return sizes, blocks, sites


def points(words):
    # ( x y ) pairs, where * repeats the previous coordinate
    values, last = [], None
    for at, word in enumerate(words):
        if word == "(":
            x, y = words[at + 1], words[at + 2]
            last = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
            values.append(last)
    return values


def statements(lines):
    words = []
    for line in lines:
        for word in line.split():
            if word == ";":
                yield words
                words = []
            else:
                words.append(word)


def read_def(path, sizes, sites):
    design = Design(path=path)
    rows = []
    section, body = None, []
    kept = {"COMPONENTS", "PINS", "REGIONS", "BLOCKAGES"}
    with open(path) as text:
        for line in text:
            if section:
                if line.strip() == "END " + section:
                    parse_section(design, section, body, sizes)
                    section, body = None, []
                elif section in kept:
                    body.append(line)
                continue
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design.dbu = int(words[3])
            elif words[0] == "DIEAREA":
                corners = points(words)
                design.die = tuple(value / design.dbu for value in (*corners[0], *corners[-1]))
            elif words[0] == "ROW":
                site = sites.get(words[2])
                if site is None:
                    fail(f"row {words[1]} uses site {words[2]}, which no LEF defines")
                x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                rows.append((x, y, x + count * step, y + round(site[1] * design.dbu)))
            elif len(words) == 3 and words[2] == ";" and words[0].isupper() and words[1].isdigit():
                section = words[0]
    if design.die is None:
        fail(f"{path} has no DIEAREA")
    if not rows:
        fail(f"{path} has no rows")
    design.core = tuple(value / design.dbu for value in (
        min(row[0] for row in rows), min(row[1] for row in rows),
        max(row[2] for row in rows), max(row[3] for row in rows)))
    return design


def parse_section(design, section, lines, sizes):
    dbu = design.dbu
    for words in statements(lines):
        if not words or words[0] != "-":
            continue
        if section == "COMPONENTS":
            name, master = words[1].replace("\\", ""), words[2]
            placed = [at for at, word in enumerate(words) if word in ("PLACED", "FIXED", "COVER")]
            if not placed:
                continue
            at = placed[0]
            x, y, orient = int(words[at + 2]) / dbu, int(words[at + 3]) / dbu, words[at + 5]
            if master not in sizes:
                fail(f"{name} is a {master}, which no LEF defines")
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            design.names.append(name)
            design.masters.append(master)
            design.boxes.append((x, y, x + width, y + height))
        elif section == "PINS":
            placed = [at for at, word in enumerate(words) if word in ("PLACED", "FIXED", "COVER")]
            if placed:
                at = placed[0]
                design.pins[words[1].replace("\\", "")] = (int(words[at + 2]) / dbu, int(words[at + 3]) / dbu)
        elif section == "REGIONS":
            end = words.index("+") if "+" in words else len(words)
            corners = points(words[:end])
            design.regions[words[1]] = [(a[0] / dbu, a[1] / dbu, b[0] / dbu, b[1] / dbu)
                                        for a, b in zip(corners[0::2], corners[1::2])]
        elif section == "BLOCKAGES":
            layer = words[2] if words[1] == "LAYER" else None
            soft = "SOFT" in words or "PARTIAL" in words
            for at, word in enumerate(words):
                if word == "RECT":
                    a, b = points(words[at + 1:at + 9])
                    design.blockages.append((layer, soft, (a[0] / dbu, a[1] / dbu, b[0] / dbu, b[1] / dbu)))


# floorplan objects, each of which must be there

def find_macros(design, blocks):
    macros = {}
    for name, master, box in zip(design.names, design.masters, design.boxes):
        if master not in blocks:
            continue
        match = re.fullmatch(r"u_mem_(\w+?)_(even|odd)\.u_macro", name)
        if not match or match.group(1) not in BUFFERS:
            fail(f"macro {name} ({master}) is not one of the eight SRAM banks")
        macros[match.groups()] = box
    for buffer in BUFFERS:
        for bank in BANKS:
            if (buffer, bank) not in macros:
                fail(f"no macro u_mem_{buffer}_{bank}.u_macro in the DEF")
    return macros


def find_channels(design):
    channels = {}
    for buffer in BUFFERS:
        boxes = design.regions.get(f"channel_{buffer}")
        if not boxes:
            fail(f"no region channel_{buffer} in the DEF")
        channels[buffer] = boxes
    return channels


def find_keepouts(design):
    # a hard placement blockage with routing blockages on M1 to M5 over it
    keepouts = [box for layer, soft, box in design.blockages if layer is None and not soft]
    if not keepouts:
        fail("no hard placement blockage (the keep-out) in the DEF")
    for box in keepouts:
        covered = {layer for layer, soft, other in design.blockages
                   if layer and other[0] <= box[0] and other[1] <= box[1] and other[2] >= box[2] and other[3] >= box[3]}
        missing = [layer for layer in KEEPOUT_LAYERS if layer not in covered]
        if missing:
            fail(f"keep-out at {box} has no routing blockage on {' '.join(missing)}")
    return keepouts


def port_center(design, pattern, what):
    found = [xy for name, xy in design.pins.items() if pattern.match(name)]
    if not found:
        fail(f"no {what} pins in the DEF")
    return tuple(np.mean(found, axis=0))


# drawing, as MVG over a base picture

def paint(color):
    # MVG takes an unquoted # for the start of a comment
    return "none" if color == "none" else f"'{color}'"


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


class Canvas:
    def __init__(self, design, width, footer):
        self.design = design
        x0, y0, x1, y1 = design.die
        self.plot_width = width - 2 * MARGIN
        self.scale = self.plot_width / (x1 - x0)
        self.plot_height = round((y1 - y0) * self.scale)
        self.width = width
        self.height = MARGIN + self.plot_height + footer
        self.footer_top = MARGIN + self.plot_height
        # Shapes are drawn without antialiasing and text with it, which keeps the fill colours
        # exact through the palette reduction.
        self.draw = ["gravity NorthWest", "stroke-linejoin miter", "stroke-antialias 0", "text-antialias 1"]
        self.labels = []
        self.note = f"drawn by flow/picture.py from {os.path.basename(design.path)}"

    def x(self, um):
        return MARGIN + (um - self.design.die[0]) * self.scale

    def y(self, um):
        return MARGIN + (self.design.die[3] - um) * self.scale

    def box(self, box):
        return self.x(box[0]), self.y(box[3]), self.x(box[2]), self.y(box[1])

    def plot_area(self):
        return MARGIN, MARGIN, MARGIN + self.plot_width, MARGIN + self.plot_height

    def rectangle(self, box, **style):
        self.rectangle_px(*self.box(box), **style)

    def rectangle_px(self, left, top, right, bottom, fill="none", stroke="none", width=1.0, opacity=1.0, dash=None):
        # fill-opacity after fill none would paint the rectangle black
        shade = [f"fill {paint(fill)}"] + ([f"fill-opacity {opacity}"] if fill != "none" else [])
        self.draw += ["push graphic-context", *shade, f"stroke {paint(stroke)}", f"stroke-width {width}",
                      f"stroke-dasharray {dash}" if dash else "stroke-dasharray none",
                      f"rectangle {left:.1f},{top:.1f} {right:.1f},{bottom:.1f}", "pop graphic-context"]

    def line_px(self, a, b, stroke, width):
        self.draw += ["push graphic-context", "fill none", f"stroke {paint(stroke)}", f"stroke-width {width}",
                      f"line {a[0]:.1f},{a[1]:.1f} {b[0]:.1f},{b[1]:.1f}", "pop graphic-context"]

    def polygon_px(self, corners, fill):
        self.draw += ["push graphic-context", f"fill {paint(fill)}", "stroke none",
                      "polygon " + " ".join(f"{x:.1f},{y:.1f}" for x, y in corners), "pop graphic-context"]

    def dot_px(self, point, radius, fill, stroke):
        self.draw += ["push graphic-context", f"fill {paint(fill)}", f"stroke {paint(stroke)}", "stroke-width 2",
                      f"circle {point[0]:.1f},{point[1]:.1f} {point[0] + radius:.1f},{point[1]:.1f}",
                      "pop graphic-context"]

    def hatch(self, box, stroke, pitch):
        # diagonals x + y = c, cut to the box
        left, top, right, bottom = self.box(box)
        self.draw += ["push graphic-context", "fill none", f"stroke {paint(stroke)}", "stroke-width 1"]
        c = left + top + pitch
        while c < right + bottom:
            start, end = max(left, c - bottom), min(right, c - top)
            self.draw.append(f"line {start:.1f},{c - start:.1f} {end:.1f},{c - end:.1f}")
            c += pitch
        self.draw.append("pop graphic-context")

    def text(self, left, top, text, font, size, color, what):
        width, height = measure(text, font, size)
        self.labels.append((what, (left, top, left + width, top + height)))
        self.draw += ["push graphic-context", f"font '{font}'", f"font-size {size}", f"fill {paint(color)}",
                      "stroke none", f"text {left:.1f},{top:.1f} '{text}'", "pop graphic-context"]

    def text_upright(self, center, text, font, size, color, what):
        # one line read from below, centred on a point
        width, height = measure(text, font, size)
        self.labels.append((what, (center[0] - height / 2, center[1] - width / 2,
                                   center[0] + height / 2, center[1] + width / 2)))
        self.draw += ["push graphic-context", f"translate {center[0]:.1f},{center[1]:.1f}", "rotate -90",
                      f"font '{font}'", f"font-size {size}", f"fill {paint(color)}", "stroke none",
                      f"text {-width / 2:.1f},{-height / 2:.1f} '{text}'", "pop graphic-context"]

    def text_block(self, lines, font, size, center, color, what):
        # lines one below the other, centred on a point
        sizes = [measure(line, font, size) for line in lines]
        top = center[1] - sum(height for width, height in sizes) / 2
        for line, (width, height) in zip(lines, sizes):
            self.text(center[0] - width / 2, top, line, font, size, color, what)
            top += height

    def check_labels(self):
        for first, (name, box) in enumerate(self.labels):
            for other, other_box in self.labels[first + 1:]:
                if overlap(box, other_box):
                    fail(f"labels overlap: {name} and {other}")
            if box[0] < 0 or box[1] < 0 or box[2] > self.width or box[3] > self.height:
                fail(f"label {name} runs off the picture")

    def save(self, output, threads, base, colors):
        # Each colour of the legend must come through the palette reduction, which otherwise
        # can merge two rare colours into one.
        self.check_labels()
        with tempfile.TemporaryDirectory() as folder:
            script = os.path.join(folder, "overlay.mvg")
            with open(script, "w") as mvg:
                mvg.write("\n".join([f"viewbox 0 0 {self.width} {self.height}"] + self.draw) + "\n")
            for count in (32, 64, 128):
                subprocess.run(["convert", "-limit", "thread", str(threads), "-size", f"{self.width}x{self.height}",
                                "xc:white", base, "-geometry", f"+{MARGIN}+{MARGIN}", "-composite",
                                "(", "-background", "none", f"mvg:{script}", ")", "-geometry", "+0+0", "-composite",
                                "+dither", "-colors", str(count), "-set", "comment", self.note,
                                "-define", "png:exclude-chunks=date,time", f"PNG8:{output}"], check=True)
                lost = lost_colors(output, colors)
                if not lost:
                    return count
            fail(f"colours {' '.join(lost)} do not come through {count} palette entries")


def lost_colors(path, colors, tolerance=24):
    result = subprocess.run(["convert", path, "-format", "%c", "histogram:info:-"],
                            capture_output=True, text=True, check=True)
    found = np.array([[int(value) for value in match.groups()]
                      for match in re.finditer(r"\(\s*(\d+),\s*(\d+),\s*(\d+)", result.stdout)])
    if found.size == 0:
        fail(f"cannot read the colours of {path}")
    return [color for color in colors if np.hypot.reduce(found - rgb(color), axis=1).min() > tolerance]


def rgb(color):
    value = int(color[1:], 16)
    return [(value >> 16) & 255, (value >> 8) & 255, value & 255]


def fits(lines, font, size, room):
    sizes = [measure(line, font, size) for line in lines]
    return max(w for w, h in sizes) <= room[0] and sum(h for w, h in sizes) <= room[1]


def fitted_size(lines, font, room, largest, what):
    for size in range(largest, 7, -1):
        if fits(lines, font, size, room):
            return size
    fail(f"label {what} does not fit in {room[0]:.0f} x {room[1]:.0f} px")


def draw_floorplan(canvas, macros, channels, keepouts, macro_fill, label_color, channel_fill, channel_labels):
    canvas.rectangle(canvas.design.core, stroke=CORE_LINE, dash="4 3")
    for boxes in channels.values():
        for box in boxes:
            if channel_fill:
                canvas.rectangle(box, fill=channel_fill, opacity=0.45)
            canvas.rectangle(box, stroke=CHANNEL_LINE, width=1.5, dash="6 3")
    for keepout in keepouts:
        canvas.rectangle(keepout, fill=KEEPOUT_FILL, opacity=0.9)
        canvas.hatch(keepout, KEEPOUT_LINE, 7)
        canvas.rectangle(keepout, stroke=KEEPOUT_LINE, width=2)
    for (buffer, bank), box in sorted(macros.items()):
        canvas.rectangle(box, fill=macro_fill(buffer), stroke="#1a1a1a", width=1.5)
    canvas.rectangle(canvas.design.die, stroke="#000000", width=2)

    # macro labels, buffer over bank, at one size for both banks of a buffer
    # A macro too narrow for that at 11 points takes its label on one line, turned upright.
    for buffer in BUFFERS:
        rooms = {bank: ((box[2] - box[0]) * canvas.scale - 6, (box[3] - box[1]) * canvas.scale - 6)
                 for bank in BANKS for box in [macros[buffer, bank]]}
        upright = not all(fits([BUFFERS[buffer], bank], BOLD, 11, rooms[bank]) for bank in BANKS)
        if upright:
            size = min(fitted_size([f"{BUFFERS[buffer]} {bank}"], BOLD, room[::-1], 14, f"{buffer} {bank}")
                       for bank, room in rooms.items())
        else:
            size = min(fitted_size([BUFFERS[buffer], bank], BOLD, room, 14, f"{buffer} {bank}")
                       for bank, room in rooms.items())
        for bank in BANKS:
            left, top, right, bottom = canvas.box(macros[buffer, bank])
            center = ((left + right) / 2, (top + bottom) / 2)
            what = f"macro u_mem_{buffer}_{bank}"
            if upright:
                canvas.text_upright(center, f"{BUFFERS[buffer]} {bank}", BOLD, size, label_color, what)
            else:
                canvas.text_block([BUFFERS[buffer], bank], BOLD, size, center, label_color, what)

    # channel and keep-out names
    if channel_labels:
        for buffer, boxes in channels.items():
            left, top, right, bottom = canvas.box(max(boxes, key=lambda b: (b[2] - b[0]) * (b[3] - b[1])))
            size = fitted_size(["channel"], FONT, (right - left - 4, bottom - top), 12, f"channel_{buffer}")
            width, height = measure("channel", FONT, size)
            canvas.text((left + right - width) / 2, bottom - height - 6, "channel", FONT, size, "#704000",
                        f"channel_{buffer}")
    for number, keepout in enumerate(keepouts):
        left, top, right, bottom = canvas.box(keepout)
        size = fitted_size(["keep-out"], BOLD, (right - left - 8, bottom - top - 4), 12, "keep-out")
        width, height = measure("keep-out", BOLD, size)
        canvas.rectangle_px((left + right - width) / 2 - 2, (top + bottom - height) / 2,
                            (left + right + width) / 2 + 2, (top + bottom + height) / 2, fill="#ffffff")
        canvas.text((left + right - width) / 2, (top + bottom - height) / 2, "keep-out", BOLD, size, KEEPOUT_LINE,
                    f"keep-out {number}")


def floorplan_legend(channel_fill):
    channel = dict(fill=channel_fill, opacity=0.45) if channel_fill else {}
    return [("SRAM channel region", dict(stroke=CHANNEL_LINE, dash="3 2", **channel)),
            ("keep-out, no cells and no M1 to M5", dict(fill=KEEPOUT_FILL, stroke=KEEPOUT_LINE, width=2)),
            ("core boundary", dict(stroke=CORE_LINE, dash="3 2"))]


def legend_columns(entries, width):
    column = max(measure(text, FONT, LEGEND_SIZE)[0] for text, style in entries) + SWATCH + 24
    return column, max(1, int((width - 2 * MARGIN) // column))


def legend_height(entries, width):
    column, columns = legend_columns(entries, width)
    return 8 + measure("Mg", BOLD, LEGEND_SIZE)[1] + 6 + -(-len(entries) // columns) * (SWATCH + 8) + 4


def draw_legend(canvas, title, entries):
    # a title line, then swatches in as many columns as fit
    top = canvas.footer_top + 8
    canvas.text(MARGIN, top, title, BOLD, LEGEND_SIZE, "#000000", "title")
    top += measure("Mg", BOLD, LEGEND_SIZE)[1] + 6
    column, columns = legend_columns(entries, canvas.width)
    for number, (text, style) in enumerate(entries):
        row, place = divmod(number, columns)
        left, row_top = MARGIN + place * column, top + row * (SWATCH + 8)
        canvas.rectangle_px(left, row_top, left + SWATCH, row_top + SWATCH, **style)
        canvas.text(left + SWATCH + 6, row_top - 1, text, FONT, LEGEND_SIZE, "#000000", f"legend {text}")


def die_size(design):
    x0, y0, x1, y1 = design.die
    return f"die {x1 - x0:.2f} x {y1 - y0:.2f} um"


# routed picture

def spare_cells(design):
    # island cells by the island index in their name, and the revision ties
    islands, ties = {}, []
    for name, box in zip(design.names, design.boxes):
        if not name.startswith("spare_"):
            continue
        island = re.match(r"spare_(\d+)_", name)
        if island:
            islands.setdefault(int(island.group(1)), []).append(box)
        elif re.fullmatch(r"spare_revision_\d+", name):
            ties.append(box)
        else:
            fail(f"spare cell {name} is neither spare_<island>_... nor spare_revision_<bit>")
    if not islands:
        fail(f"no spare island cells (spare_<island>_...) in {design.path}")
    if not ties:
        fail(f"no revision ties (spare_revision_*) in {design.path}")
    return islands, ties


def added_cells(design, path):
    try:
        with open(path) as listing:
            lines = listing.read().splitlines()
    except OSError as error:
        fail(f"cannot read the added cells: {error}")
    names = set()
    for number, line in enumerate(lines, 1):
        words = line.split()
        if len(words) > 1:
            fail(f"line {number} of {path} is not one instance name: {line.strip()}")
        if words:
            names.add(words[0].replace("\\", ""))
    if not names:
        fail(f"{path} lists no cells")
    boxes = dict(zip(design.names, design.boxes))
    missing = sorted(names - boxes.keys())
    if missing:
        fail(f"{len(missing)} of the added cells in {path} are not placed in {design.path}, the first {missing[0]}")
    return [boxes[name] for name in sorted(names)]


def marked(canvas, box, size):
    # a cell in pixels, widened about its centre to at least size on each side
    left, top, right, bottom = canvas.box(box)
    width, height = max(right - left, size), max(bottom - top, size)
    x, y = (left + right) / 2, (top + bottom) / 2
    return x - width / 2, y - height / 2, x + width / 2, y + height / 2


def draw_eco(canvas, islands, ties, added):
    for boxes in islands.values():
        cells = [marked(canvas, box, 3) for box in boxes]
        for cell in cells:
            canvas.rectangle_px(*cell, fill=SPARE_CELL)
        canvas.rectangle_px(min(cell[0] for cell in cells) - 2, min(cell[1] for cell in cells) - 2,
                            max(cell[2] for cell in cells) + 2, max(cell[3] for cell in cells) + 2,
                            stroke=SPARE_ISLAND, width=1.5)
    for box in added:
        canvas.rectangle_px(*marked(canvas, box, 5), fill=ADDED_CELL, stroke=ADDED_LINE)

    # The ties go last because they sit in the ring node, where the ECO's cells gather too.
    for box in ties:
        canvas.rectangle_px(*marked(canvas, box, 5), fill=REVISION_TIE, stroke=TIE_LINE)


def faded(color):
    return "#" + "".join(f"{round(c + (255 - c) * ROUTING_FADE / 100):02x}" for c in rgb(color))


def routed(arguments, design, macros, channels, keepouts):
    import klayout.db as db
    import klayout.lay as lay

    entries = [("SRAM macro, by buffer and bank", dict(fill=MACRO_COLORS["col_a"], stroke="#1a1a1a"))]
    entries += floorplan_legend(CHANNEL_FILL)
    entries += [("routing on M2, M4 and M6, faded", dict(fill=faded(ROUTING_LAYERS["M2"]))),
                ("routing on M3, M5 and M7, faded", dict(fill=faded(ROUTING_LAYERS["M3"])))]
    islands, ties, added, marks = {}, [], [], []
    if arguments.spares:
        islands, ties = spare_cells(design)
        count = sum(len(boxes) for boxes in islands.values())
        entries += [(f"spare island cells, {count:,} in {len(islands)} islands",
                     dict(fill=SPARE_CELL, stroke=SPARE_ISLAND, width=2)),
                    (f"revision ties spare_revision_*, {len(ties)}", dict(fill=REVISION_TIE, stroke=TIE_LINE))]
        marks += [SPARE_CELL, SPARE_ISLAND, REVISION_TIE]
    if arguments.added:
        added = added_cells(design, arguments.added)
        entries.append((f"cells added by the ECO, {len(added):,}", dict(fill=ADDED_CELL, stroke=ADDED_LINE)))
        marks.append(ADDED_CELL)
    canvas = Canvas(design, arguments.width, legend_height(entries, arguments.width))

    # signal routing only, without the cells and the supply grid
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in arguments.lef]
    for setting in ("special_routing", "pins", "lef_pins", "obstructions", "blockages", "cell_outlines",
                    "placement_blockages", "regions", "fills", "labels", "lef_labels"):
        setattr(config, f"produce_{setting}", False)
    layout = db.Layout()
    layout.read(arguments.definition, options)
    top = layout.top_cell()
    top.clear_insts()

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("drawing-workers", str(arguments.threads))
    view.show_layout(layout, False)
    view.max_hier()
    drawn = set()
    layers = view.begin_layers()
    while not layers.at_end():
        index = layers.current().layer_index()
        properties = layers.current().dup()
        name = layout.get_info(index).name if index >= 0 else ""
        color = ROUTING_LAYERS.get(name)
        properties.visible = color is not None and not top.bbox_per_layer(index).empty()
        if properties.visible:
            drawn.add(name)
            properties.fill_color = properties.frame_color = int(color[1:], 16)
            properties.dither_pattern = 0
        view.set_layer_properties(layers, properties)
        layers.next()
    missing = [name for name in ROUTING_LAYERS if name not in drawn]
    if missing:
        fail(f"no routing on {' '.join(missing)} in {arguments.definition}")

    draw_floorplan(canvas, macros, channels, keepouts, MACRO_COLORS.get, "#ffffff", CHANNEL_FILL, True)
    draw_eco(canvas, islands, ties, added)
    draw_legend(canvas, f"{arguments.label} routed, {die_size(design)}", entries)
    colors = list(MACRO_COLORS.values()) + [KEEPOUT_LINE, faded(ROUTING_LAYERS["M2"]), faded(ROUTING_LAYERS["M3"])]
    colors += marks
    with tempfile.TemporaryDirectory() as folder:
        routing = os.path.join(folder, "routing.png")
        view.save_image_with_options(routing, canvas.plot_width, canvas.plot_height, 0, 0, 0,
                                     db.DBox(*design.die), False)
        fade = os.path.join(folder, "faded.png")
        subprocess.run(["convert", routing, "-fill", "white", "-colorize", f"{ROUTING_FADE}%", fade], check=True)
        return canvas.save(arguments.output, arguments.threads, fade, colors)


# placement picture

def unit_groups(design, blocks):
    # every placed logic cell in one group: a unit, a lane, the SRAM wrappers, the clock tree or the rest
    lanes = sorted({int(match.group(1)) for name in design.names
                    for match in [re.match(r"g_lane\[(\d+)\]\.", name)] if match})
    if not lanes:
        fail("no cells of g_lane[N] in the DEF")
    groups = []
    for unit, color in UNITS:
        if unit == "g_lane":
            groups += [(f"g_lane[{lane}]", LANE_COLORS[number % len(LANE_COLORS)]) for number, lane in enumerate(lanes)]
        else:
            groups.append((unit, color))
    groups += [SRAM_WRAPPERS, CLOCK_TREE, OTHERS]
    index = {label + ".": number for number, (label, color) in enumerate(groups)}
    wrappers, clock, others = len(groups) - 3, len(groups) - 2, len(groups) - 1
    members = []
    for name, master in zip(design.names, design.masters):
        head = name.split(".", 1)[0] + "."
        if master in blocks or PHYSICAL_NAME.match(name) or master.startswith(PHYSICAL_MASTER):
            members.append(-1)
        elif head in index:
            members.append(index[head])
        elif head.startswith("u_mem_"):
            members.append(wrappers)
        elif CLOCK_TREE_NAME.match(name):
            members.append(clock)
        else:
            members.append(others)
    members = np.array(members)
    counts = np.bincount(members[members >= 0], minlength=len(groups))
    for (label, color), count in zip(groups[:wrappers], counts):
        if count == 0:
            fail(f"no cells of {label} in the DEF")
    return groups, members, counts


def coverage(canvas, boxes, members, count, supersample=3):
    # the share of each pixel that each group's cells cover
    width, height = canvas.plot_width, canvas.plot_height
    fine = canvas.scale * supersample
    x0, y1 = canvas.design.die[0], canvas.design.die[3]

    def edge(values, limit):
        return np.clip(np.rint(values * fine), 0, limit * supersample).astype(np.int64)

    left, right = edge(boxes[:, 0] - x0, width), edge(boxes[:, 2] - x0, width)
    top, bottom = edge(y1 - boxes[:, 3], height), edge(y1 - boxes[:, 1], height)
    cover = np.zeros((count, height, width), dtype=np.float32)
    for group in range(count):
        chosen = members == group
        if not chosen.any():
            continue
        steps = np.zeros((height * supersample + 1, width * supersample + 1), dtype=np.int32)
        np.add.at(steps, (top[chosen], left[chosen]), 1)
        np.add.at(steps, (top[chosen], right[chosen]), -1)
        np.add.at(steps, (bottom[chosen], left[chosen]), -1)
        np.add.at(steps, (bottom[chosen], right[chosen]), 1)
        filled = steps.cumsum(axis=0).cumsum(axis=1)[:-1, :-1] > 0
        cover[group] = filled.reshape(height, supersample, width, supersample).mean(axis=(1, 3))
    return cover


def densest_spot(design, middles, pitch=6.0, reach=15.0):
    # The centre of the cells around a unit's densest part. For a unit placed in several pieces
    # this lies on its largest piece, where the mean would fall between them.
    x0, y0, x1, y1 = design.die
    bins = (max(1, int((x1 - x0) / pitch)), max(1, int((y1 - y0) / pitch)))
    counts, x_edges, y_edges = np.histogram2d(middles[:, 0], middles[:, 1], bins=bins, range=[[x0, x1], [y0, y1]])
    padded = np.pad(counts, 1)
    smooth = sum(padded[1 + dx:1 + dx + bins[0], 1 + dy:1 + dy + bins[1]] for dx in (-1, 0, 1) for dy in (-1, 0, 1))
    column, row = np.unravel_index(smooth.argmax(), smooth.shape)
    peak = ((x_edges[column] + x_edges[column + 1]) / 2, (y_edges[row] + y_edges[row + 1]) / 2)
    near = np.hypot(middles[:, 0] - peak[0], middles[:, 1] - peak[1]) < reach
    return middles[near].mean(axis=0)


def write_ppm(path, pixels):
    with open(path, "wb") as image:
        image.write(f"P6 {pixels.shape[1]} {pixels.shape[0]} 255\n".encode())
        image.write(pixels.astype(np.uint8).tobytes())


def arrow(canvas, start, end, gap=7):
    # a dark arrow in a white casing, stopped short of both ends
    direction = np.subtract(end, start)
    length = float(np.hypot(*direction))
    if length < 2 * gap + 12:
        return
    unit = direction / length
    tail, tip = np.add(start, unit * gap), np.subtract(end, unit * gap)
    normal = np.array([-unit[1], unit[0]])
    canvas.line_px(tail, tip - unit * 8, "#ffffff", 6)
    canvas.line_px(tail, tip - unit * 8, "#111111", 2.5)
    canvas.polygon_px([tip + unit * 4.5, tip - unit * 13 + normal * 9, tip - unit * 13 - normal * 9], "#ffffff")
    canvas.polygon_px([tip + unit * 2, tip - unit * 11 + normal * 6.5, tip - unit * 11 - normal * 6.5], "#111111")


def place_label(canvas, text, point, avoid, what, size=11):
    # the first of sixteen spots around a point that clears the other labels and stays inside the die
    width, height = measure(text, BOLD, size)
    area = canvas.plot_area()
    offsets = [(8, -height - 6), (8, 6), (-width - 8, -height - 6), (-width - 8, 6),
               (-width / 2, -height - 12), (-width / 2, 12), (12, -height / 2), (-width - 12, -height / 2)]
    offsets += [(dx * 3 + (width if dx < 0 else 0) * 2, dy * 3 + (height if dy < 0 else 0) * 2)
                for dx, dy in offsets]
    taken = [box for name, box in canvas.labels] + avoid
    for dx, dy in offsets:
        box = (point[0] + dx - 3, point[1] + dy - 1, point[0] + dx + width + 3, point[1] + dy + height + 1)
        if box[0] < area[0] or box[1] < area[1] or box[2] > area[2] or box[3] > area[3]:
            continue
        if any(overlap(box, other) for other in taken):
            continue
        canvas.rectangle_px(*box, fill="#ffffff", stroke="#111111", opacity=0.9)
        canvas.text(point[0] + dx, point[1] + dy, text, BOLD, size, "#111111", what)
        canvas.labels[-1] = (what, box)
        return
    fail(f"no free place for the label {text}")


def placement(arguments, design, macros, channels, keepouts, blocks):
    groups, members, counts = unit_groups(design, blocks)
    shown = [number for number, count in enumerate(counts) if count > 0]
    entries = [(f"{groups[number][0]}  {counts[number]:,}", dict(fill=groups[number][1], stroke="#404040"))
               for number in shown]
    entries += [("SRAM macro", dict(fill=PLACED_MACRO, stroke="#1a1a1a"))] + floorplan_legend(None)
    canvas = Canvas(design, arguments.width, legend_height(entries, arguments.width))

    # each pixel takes the colour of the group that covers most of it, or stays white when
    # cells cover less than a fifth of it
    boxes = np.array(design.boxes)
    cover = coverage(canvas, boxes, members, len(groups))
    palette = np.array([rgb(color) for label, color in groups] + [[255, 255, 255]], dtype=np.uint8)
    strongest = cover.argmax(axis=0)
    strongest[cover.sum(axis=0) < 0.2] = len(groups)

    draw_floorplan(canvas, macros, channels, keepouts, lambda buffer: PLACED_MACRO, "#303030", None, False)

    # data flow, from the ingress pins through the units to the egress pins
    spots = {}
    for number, (label, color) in enumerate(groups):
        chosen = members == number
        if chosen.any():
            x, y = densest_spot(design, (boxes[chosen, 0:2] + boxes[chosen, 2:4]) / 2)
            spots[label] = (canvas.x(x), canvas.y(y))
    ingress = port_center(design, INGRESS_PORTS, "ingress")
    egress = port_center(design, EGRESS_PORTS, "egress")
    stages = [[("in_data", (canvas.x(ingress[0]), canvas.y(ingress[1])))]]
    for unit in FLOW:
        stages.append([(label, spots[label]) for label, color in groups
                       if label == unit or (unit == "g_lane" and label.startswith("g_lane["))])
    stages.append([("col_data, hist_data", (canvas.x(egress[0]), canvas.y(egress[1])))])
    for before, after in zip(stages, stages[1:]):
        for name, start in before:
            for other, end in after:
                arrow(canvas, start, end)
    nodes = [point for stage in stages for name, point in stage]
    for point in nodes:
        canvas.dot_px(point, 4.5, "#111111", "#ffffff")
    avoid = [(x - 6, y - 6, x + 6, y + 6) for x, y in nodes]
    for stage in stages:
        for name, point in stage:
            place_label(canvas, name.removeprefix("u_"), point, avoid, f"flow {name}")

    title = (f"{arguments.label} placed, {int(counts.sum()):,} cells by unit, {die_size(design)}, "
             "arrows follow the data from ingress to egress")
    draw_legend(canvas, title, entries)
    colors = [groups[number][1] for number in shown] + [KEEPOUT_LINE]
    with tempfile.TemporaryDirectory() as folder:
        cells = os.path.join(folder, "cells.ppm")
        write_ppm(cells, palette[strongest])
        return canvas.save(arguments.output, arguments.threads, cells, colors)


def main():
    parser = argparse.ArgumentParser(description="layout pictures of dnr_tile")
    parser.add_argument("kind", choices=["routed", "placement"])
    parser.add_argument("definition", help="DEF of the block")
    parser.add_argument("output", help="PNG to write")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--label", default="dnr_tile", help="configuration named in the caption")
    parser.add_argument("--spares", action="store_true", help="mark the spare islands and revision ties")
    parser.add_argument("--added", metavar="FILE", help="instance names the ECO added, one a line")
    arguments = parser.parse_args()
    if arguments.kind != "routed" and (arguments.spares or arguments.added):
        parser.error("--spares and --added mark the routed picture only")

    sizes, blocks, sites = read_lef(arguments.lef)
    design = read_def(arguments.definition, sizes, sites)
    macros = find_macros(design, blocks)
    channels = find_channels(design)
    keepouts = find_keepouts(design)
    if arguments.kind == "routed":
        count = routed(arguments, design, macros, channels, keepouts)
    else:
        count = placement(arguments, design, macros, channels, keepouts, blocks)
    print(f"wrote {arguments.output}: {count} colours, {os.path.getsize(arguments.output):,} bytes")


if __name__ == "__main__":
    main()
