"""Writes the test tiles in tests/cases/ and their expected outputs from the reference model.

Usage: python3 model/gen_cases.py [--out tests/cases] [--debug DIR] [NAME ...]
"""

import argparse
import math
import os
import random
import struct
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import dnr_model as m  # noqa: E402

INF = 0x7C00
NAN = 0x7E00
NEG_INF = 0xFC00
NEG_ZERO = 0x8000


def fp16(value):
    return struct.unpack("<H", struct.pack("<e", value))[0]


def unit_normal(x, y, z):
    length = math.sqrt(x * x + y * y + z * z)
    return tuple(int(round(511 * c / length)) & 0x3FF for c in (x, y, z))


def make_nd(depth, normal):
    return depth | (normal[0] << 16) | (normal[1] << 26) | (normal[2] << 36)


class Scene:
    """A smooth surface with objects, noisy radiance and a reprojected history."""

    def __init__(self, seed, brightness=1.0, fireflies=0.0, disocclusion=0.1):
        self.rng = random.Random(seed)
        rng = self.rng
        self.brightness = brightness
        self.fireflies = fireflies
        self.disocclusion = disocclusion
        self.plane = (rng.uniform(2.0, 40.0), rng.uniform(-0.05, 0.05), rng.uniform(-0.05, 0.05))
        self.objects = []
        for _ in range(rng.randint(1, 3)):
            self.objects.append((rng.uniform(0, 44), rng.uniform(0, 44), rng.uniform(5, 14),
                                 rng.uniform(0.3, 0.8)))
        self.tint = [rng.uniform(0.4, 1.0) for _ in range(3)]

    def surface(self, x, y):
        z0, ax, ay = self.plane
        for cx, cy, radius, scale in self.objects:
            if (x - cx) ** 2 + (y - cy) ** 2 < radius ** 2:
                return z0 * scale, unit_normal(x - cx, y - cy, radius), 1
        return z0 + ax * x + ay * y, unit_normal(-ax, -ay, 1.0), 0

    def radiance(self, x, y, noise):
        rng = self.rng
        base = self.brightness * (0.5 + 0.4 * math.sin(x * 0.21) * math.cos(y * 0.17))
        out = []
        for c in range(3):
            value = base * self.tint[c] * (1.0 + noise * rng.gauss(0.0, 1.0))
            out.append(max(0.0, value))
        if rng.random() < self.fireflies:
            out = [v + rng.uniform(100.0, 400.0) for v in out]
        return out

    def pixel(self, x, y, in_frame=1, prev_mask=0xF):
        rng = self.rng
        depth, normal, on_object = self.surface(x, y)
        color = [fp16(v) for v in self.radiance(x, y, 0.5)]
        nd = make_nd(fp16(depth), normal)
        taps = []
        disoccluded = rng.random() < self.disocclusion
        for _ in range(4):
            history = self.radiance(x, y, 0.15)
            lum = (0.2126 * history[0] + 0.7152 * history[1] + 0.0722 * history[2])
            spread = rng.uniform(0.0, 0.3) * lum
            tap_depth = depth * (rng.uniform(1.3, 2.0) if disoccluded else rng.uniform(0.97, 1.03))
            taps.append(m.Tap(color=tuple(fp16(v) for v in history),
                              m1=fp16(lum),
                              m2=fp16(min(65000.0, lum * lum + spread * spread)),
                              nd=make_nd(fp16(tap_depth), normal),
                              length=rng.choice([0, 1, 2, 3, 4, 6, 12, 31, 64, 254, 255])))
        return m.Pixel(color=tuple(color), nd=nd, taps=taps,
                       fx=rng.randrange(1024), fy=rng.randrange(1024),
                       prev=prev_mask, in_frame=in_frame)


def tile_scene(seed, **kw):
    scene = Scene(seed, **kw)
    return [scene.pixel(x, y) for y in range(m.TILE) for x in range(m.TILE)]


def tile_first_frame(seed):
    scene = Scene(seed)
    return [scene.pixel(x, y, prev_mask=0) for y in range(m.TILE) for x in range(m.TILE)]


def tile_frame_corner(seed):
    scene = Scene(seed)
    pixels = []
    for y in range(m.TILE):
        for x in range(m.TILE):
            inside = x >= 9 and y >= 12
            p = scene.pixel(x, y, in_frame=1 if inside else 0, prev_mask=0xF if inside else 0)
            if inside and x < 20:
                for tap in p.taps:
                    tap.length = 1 + (x + y) % 3
            pixels.append(p)
    return pixels


def tile_edge_cases(seed):
    """Footprints that reject taps, sky pixels and non-finite or odd FP16 values."""
    scene = Scene(seed)
    rng = scene.rng
    specials = [INF, NAN, NEG_INF, NEG_ZERO, 0x0001, 0x03FF, 0x7BFF, 0xBC00, fp16(300.0), fp16(255.9)]
    pixels = []
    for y in range(m.TILE):
        for x in range(m.TILE):
            p = scene.pixel(x, y)
            zone = (x // 11) + 4 * (y // 11)
            if zone in (0, 5, 10):
                # fx = fy = 0, taps 00 and 01 rejected by depth, tap 11 consistent
                p.fx = 0
                p.fy = 0
                depth = m.nd_depth(p.nd)
                far = fp16(2.5 * struct.unpack("<e", struct.pack("<H", depth))[0])
                for i in (0, 2):
                    p.taps[i].nd = (p.taps[i].nd & ~0xFFFF) | far
                p.taps[3].nd = p.nd
            elif zone in (1, 6):
                # sky: zero normal and infinite depth
                p.nd = INF
                if rng.random() < 0.5:
                    p.taps[rng.randrange(4)].nd = INF
            elif zone in (2, 7, 15):
                p.color = tuple(rng.choice(specials) for _ in range(3))
                tap = p.taps[rng.randrange(4)]
                tap.color = tuple(rng.choice(specials) for _ in range(3))
                tap.m1 = rng.choice(specials)
                tap.m2 = rng.choice(specials)
            elif zone in (3, 12):
                # only one bilinear weight, and it is the rejected tap
                p.fx = 1023 if rng.random() < 0.5 else 0
                p.fy = 1023
                p.prev = 0x7
            elif zone == 13:
                # nearly opposite and nearly perpendicular history normals
                for tap in p.taps:
                    n = m.nd_normal(tap.nd)
                    flipped = tuple((-c) & 0x3FF for c in n)
                    tap.nd = m.nd_depth(tap.nd) | (flipped[0] << 16) | (flipped[1] << 26) | (flipped[2] << 36)
            elif zone == 14:
                # depth at the tolerance edge and the extreme representable depths
                p.nd = (p.nd & ~0xFFFF) | rng.choice([0x0001, 0x7BFF, 0x3C00, 0x8000 | 0x3C00])
            pixels.append(p)
    return pixels


def tile_fireflies(seed):
    return tile_scene(seed, brightness=40.0, fireflies=0.05)


def tile_sparse_surface(seed):
    """Sky with four surface pixels on row 20, one per pass along the widest taps to the right edge.

    Every other centre keeps only its own weight, so a variance change at x = 43 reaches the colour
    beat at (29, 20). The left column is bright, and bright pixels outside the frame sit next to the
    surface pixels; no variance window of the surface pixels may count any of them.
    """
    scene = Scene(seed)
    surface = make_nd(fp16(10.0), unit_normal(0.0, 0.0, 1.0))
    grey = fp16(1.0)
    bright = fp16(16.0)
    outside = [(28, 19), (30, 21), (36, 19), (38, 21), (40, 19), (42, 21)]
    pixels = []
    for y in range(m.TILE):
        for x in range(m.TILE):
            p = scene.pixel(x, y, in_frame=0 if (x, y) in outside else 1, prev_mask=0)
            p.color = (bright,) * 3 if x == 0 or (x, y) in outside else (grey,) * 3
            p.nd = surface if y == 20 and x in (29, 37, 41, 43) else INF
            pixels.append(p)
    return pixels


def tile_history_weights(seed):
    """History through one previous-frame tap of every weight, and four taps that sum past one.

    A pixel with tap 0 alone has a weight sum of 1024 - fx. Centre rows 14 to 25 step that sum
    through 512 to 1023, so every segment of the temporal reciprocal's table shows in the history
    beats, and the other pixels outside rows 26 to 29 of the centre spread it over 1 to 1024. In
    those four rows all taps hold the largest finite FP16 and fx = 256, fy = 2 round the normalized
    weights up to a sum of 1025, so the resampled history saturates.
    """
    scene = Scene(seed)
    top = 0x7BFF
    pixels = []
    centre = 0
    for y in range(m.TILE):
        for x in range(m.TILE):
            p = scene.pixel(x, y)
            inside = m.CENTRE_LO <= x <= m.CENTRE_HI and m.CENTRE_LO <= y <= m.CENTRE_HI
            if inside and y >= 26:
                p.prev = 0xF
                p.fx = 256
                p.fy = 2
                for tap in p.taps:
                    tap.nd = p.nd
                    tap.color = (top, top, top)
                    tap.m1 = top
                    tap.m2 = top
            else:
                if inside:
                    weight = 512 + centre * 511 // 191
                    centre += 1
                else:
                    weight = 1 + (y * m.TILE + x) * 389 % 1024
                p.prev = 0x1
                p.fx = 1024 - weight
                p.fy = 0
                p.taps[0].nd = p.nd
            pixels.append(p)
    return pixels


def tile_grazing_normals(seed):
    """A surface that turns to within 8 degrees of edge-on, so many normals have nz below 0.5."""
    scene = Scene(seed)
    pixels = []
    for y in range(m.TILE):
        for x in range(m.TILE):
            p = scene.pixel(x, y, prev_mask=0)
            tilt = math.radians(82.0) * math.sin(0.23 * x + 0.17 * y)
            normal = unit_normal(math.sin(tilt), 0.3 * math.sin(tilt), math.cos(tilt))
            p.nd = make_nd(fp16(8.0), normal)
            pixels.append(p)
    return pixels


# Lone steps on odd columns of the history region. At sigma_l = 57 their prefilter gives a divisor
# 1 + sigma_l * deviation of 1141 or 16132, which leaves a remainder of 2^20 within four of itself.
LUMINANCE_STEPS = {(15, 15): 0x3CDF, (21, 15): 0x3CE8, (27, 15): 0x4485, (15, 21): 0x4486, (21, 21): 0x4487}


def tile_luminance_steps(seed):
    """A flat grey wall without history and single brighter pixels, spaced so their windows do not meet."""
    scene = Scene(seed)
    wall = make_nd(fp16(6.0), unit_normal(0.1, -0.2, 1.0))
    pixels = []
    for y in range(m.TILE):
        for x in range(m.TILE):
            p = scene.pixel(x, y, prev_mask=0)
            p.color = (LUMINANCE_STEPS.get((x, y), fp16(1.0)),) * 3
            p.nd = wall
            pixels.append(p)
    return pixels


CASES = {
    "scene0": (lambda: tile_scene(101), m.Settings()),
    "scene1": (lambda: tile_scene(202, brightness=3.0), m.Settings(sigma_l=24, sigma_z=40, sigma_n=60,
                                                                    depth_tol=40, normal_thr=990)),
    "first_frame": (lambda: tile_first_frame(303), m.Settings()),
    "frame_corner": (lambda: tile_frame_corner(404), m.Settings()),
    "edge_cases": (lambda: tile_edge_cases(505), m.Settings()),
    "fireflies": (lambda: tile_fireflies(606), m.Settings(sigma_l=200, sigma_z=255, sigma_n=255,
                                                          depth_tol=1023, normal_thr=0)),
    "work0": (lambda: tile_scene(707, disocclusion=0.02), m.Settings()),
    "work1": (lambda: tile_scene(808, brightness=0.05), m.Settings()),
    "work2": (lambda: tile_scene(909, brightness=8.0, disocclusion=0.3), m.Settings()),
    "sparse_surface": (lambda: tile_sparse_surface(1111), m.Settings()),
    "luminance_steps": (lambda: tile_luminance_steps(1212), m.Settings(sigma_l=57)),
    "history_weights": (lambda: tile_history_weights(1313), m.Settings()),
    "grazing_normals": (lambda: tile_grazing_normals(1414), m.Settings()),
}


def hex_lines(words, digits):
    return "".join(f"{w:0{digits}x}\n" for w in words)


def write_case(name, out, debug):
    make, settings = CASES[name]
    pixels = make()
    for index, p in enumerate(pixels):
        p.tile_start = 1 if index == 0 else 0
    beats = [m.pack_beat(p) for p in pixels]
    col, hist, inter = m.process_tile(beats, settings)
    header = "// generated by model/gen_cases.py; do not edit\n"
    files = {
        "in": hex_lines(beats, 168),
        "col": hex_lines(col, 16),
        "hist": hex_lines(hist, 24),
        "cfg": hex_lines(settings.as_list(), 4),
    }
    for kind, text in files.items():
        with open(os.path.join(out, f"{name}.{kind}.hex"), "w") as f:
            f.write(header + text)
    if debug:
        write_debug(name, debug, inter)


def write_debug(name, folder, inter):
    """Intermediate results for unit-level comparison, one line a pixel in raster order."""
    os.makedirs(folder, exist_ok=True)
    front = inter["front"]
    lines = []
    for y in range(m.TILE):
        for x in range(m.TILE):
            t = front[y][x]
            word = t.color[0] | (t.color[1] << 16) | (t.color[2] << 32) | (t.m1 << 48) | (t.m2 << 64) | (t.length << 80)
            lines.append(word)
    with open(os.path.join(folder, f"{name}.front.hex"), "w") as f:
        f.write(hex_lines(lines, 22))
    with open(os.path.join(folder, f"{name}.var.hex"), "w") as f:
        f.write(hex_lines([inter["var"][y][x] for y in range(m.TILE) for x in range(m.TILE)], 4))
    for number, (color, var, _) in enumerate(inter["passes"], start=1):
        words = []
        for y in range(m.TILE):
            for x in range(m.TILE):
                if (x, y) in color:
                    r, g, b = color[(x, y)]
                    words.append(r | (g << 16) | (b << 32) | (var[(x, y)] << 48))
                else:
                    words.append(0)
        with open(os.path.join(folder, f"{name}.pass{number}.hex"), "w") as f:
            f.write(hex_lines(words, 16))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
    parser.add_argument("--debug")
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for name in args.names or CASES:
        write_case(name, args.out, args.debug)
        print(name)


if __name__ == "__main__":
    main()
