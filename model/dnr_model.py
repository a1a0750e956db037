"""Bit-exact reference model of the dnr_tile denoiser, as doc/spec.rst defines it."""

from dataclasses import dataclass, field

TILE = 44
CENTRE_LO = 14
CENTRE_HI = 29
BEATS = TILE * TILE

COLOR_BITS = 18
COLOR_MAX = (1 << COLOR_BITS) - 1
M2_BITS = 32
M2_MAX = (1 << M2_BITS) - 1
VAR_BITS = 24
VAR_MAX = (1 << VAR_BITS) - 1
LUM_MAX = 255 << 10
FP16_MAX = 0x7BFF
NORMAL_ONE_SQ = 511 * 511

# alpha by new history length, fraction of 1024
ALPHA = {1: 1024, 2: 512, 3: 341, 4: 256}
ALPHA_MIN = 205

# ceil(2^20 / n) for the clipped 3x3 mean
MEAN_RCP = [0, 1048576, 524288, 349526, 262144, 209716, 174763, 149797, 131072, 116509]

# round(1024 * 2^(-f/64))
EXP2_TABLE = [
    1024, 1013, 1002, 991, 981, 970, 960, 949, 939, 929, 919, 909, 899, 890, 880, 870,
    861, 852, 843, 834, 825, 816, 807, 798, 790, 781, 773, 764, 756, 748, 740, 732,
    724, 716, 709, 701, 693, 686, 679, 671, 664, 657, 650, 643, 636, 629, 622, 616,
    609, 602, 596, 589, 583, 577, 571, 564, 558, 552, 546, 540, 535, 529, 523, 518,
]
EXP_MAX = 4095

# B3-spline taps
B3 = [1, 4, 6, 4, 1]

# pass regions (first and last centre coordinate) and steps
PASSES = [(1, 2, 41), (2, 6, 37), (4, 14, 29)]


@dataclass
class Settings:
    sigma_l: int = 64
    sigma_z: int = 16
    sigma_n: int = 128
    depth_tol: int = 102
    normal_thr: int = 922

    def as_list(self):
        return [self.sigma_l, self.sigma_z, self.sigma_n, self.depth_tol, self.normal_thr]


# FP16 helpers

def fp16_is_finite(h):
    return ((h >> 10) & 0x1F) != 0x1F


def round_half_even(num, den):
    q, r = divmod(num, den)
    if 2 * r > den or (2 * r == den and (q & 1)):
        q += 1
    return q


def fp16_to_fix(h, frac, width):
    """FP16 to unsigned fixed point with `frac` fraction bits, nearest even, saturating."""
    top = (1 << width) - 1
    sign = (h >> 15) & 1
    exponent = (h >> 10) & 0x1F
    mantissa = h & 0x3FF
    if exponent == 0x1F:
        if mantissa != 0 or sign:
            return 0
        return top
    if sign:
        return 0
    if exponent == 0:
        significand = mantissa
        shift = -24
    else:
        significand = mantissa | 0x400
        shift = exponent - 25
    shift += frac
    if shift >= 0:
        value = significand << shift
    else:
        value = round_half_even(significand, 1 << (-shift))
    return min(value, top)


def fp16_from_ratio(num, den):
    """num / den (num >= 0, den > 0) to FP16, nearest even, saturating at 65504."""
    if num == 0:
        return 0
    exponent = num.bit_length() - den.bit_length()
    if exponent >= 0:
        below = num < (den << exponent)
    else:
        below = (num << -exponent) < den
    if below:
        exponent -= 1
    if exponent > 15:
        return FP16_MAX
    quantum = -24 if exponent < -14 else exponent - 10
    if quantum <= 0:
        m = round_half_even(num << -quantum, den)
    else:
        m = round_half_even(num, den << quantum)
    if quantum == -24:
        # subnormals and the lowest binade share the step 2^-24, so the code is m itself
        return m
    if m == 2048:
        m = 1024
        exponent += 1
    if exponent > 15:
        return FP16_MAX
    return ((exponent + 15) << 10) | (m - 1024)


def fix_to_fp16(value, frac):
    return fp16_from_ratio(value, 1 << frac)


def depth_magnitude(h):
    """Exact finite FP16 as a signed integer in units of 2^-24."""
    exponent = (h >> 10) & 0x1F
    mantissa = h & 0x3FF
    if exponent == 0:
        value = mantissa
    else:
        value = (mantissa | 0x400) << (exponent - 1)
    return -value if (h >> 15) & 1 else value


def depth_key(h):
    """FP16 code as an ordered integer, about 1024 log2 of the depth."""
    return -(h & 0x7FFF) if (h >> 15) & 1 else h & 0x7FFF


def signed10(v):
    return v - 1024 if v & 0x200 else v


# normal-depth word: depth [15:0], nx [25:16], ny [35:26], nz [45:36]

def nd_depth(nd):
    return nd & 0xFFFF


def nd_normal(nd):
    return (signed10((nd >> 16) & 0x3FF), signed10((nd >> 26) & 0x3FF), signed10((nd >> 36) & 0x3FF))


def nd_usable(nd):
    return fp16_is_finite(nd_depth(nd)) and any(nd_normal(nd))


def dot(a, b):
    return a[0] * b[0] + a[1] * b[1] + a[2] * b[2]


def luminance(rgb):
    value = (218 * rgb[0] + 732 * rgb[1] + 74 * rgb[2] + 512) >> 10
    return min(value, LUM_MAX)


def square_u16_16(m1):
    return (m1 * m1 + 8) >> 4


def isqrt(v):
    root = 0
    bit = 1 << 22
    while bit > v:
        bit >>= 2
    while bit:
        if v >= root + bit:
            v -= root + bit
            root = (root >> 1) + bit
        else:
            root >>= 1
        bit >>= 2
    return root


# ingress beat

@dataclass
class Tap:
    color: tuple
    m1: int
    m2: int
    nd: int
    length: int


@dataclass
class Pixel:
    color: tuple
    nd: int
    taps: list
    fx: int
    fy: int
    prev: int
    in_frame: int
    tile_start: int = 0


def field_of(word, lsb, width):
    return (word >> lsb) & ((1 << width) - 1)


def unpack_beat(word):
    color = tuple(field_of(word, 16 * c, 16) for c in range(3))
    nd = field_of(word, 48, 48)
    taps = []
    for i in range(4):
        base = 96 + 136 * i
        taps.append(Tap(
            color=tuple(field_of(word, base + 16 * c, 16) for c in range(3)),
            m1=field_of(word, base + 48, 16),
            m2=field_of(word, base + 64, 16),
            nd=field_of(word, base + 80, 48),
            length=field_of(word, base + 128, 8)))
    return Pixel(color=color, nd=nd, taps=taps,
                 fx=field_of(word, 640, 10), fy=field_of(word, 650, 10),
                 prev=field_of(word, 660, 4), in_frame=field_of(word, 664, 1),
                 tile_start=field_of(word, 665, 1))


def pack_beat(p, reserved=0):
    word = 0
    for c in range(3):
        word |= (p.color[c] & 0xFFFF) << (16 * c)
    word |= (p.nd & ((1 << 48) - 1)) << 48
    for i, tap in enumerate(p.taps):
        base = 96 + 136 * i
        for c in range(3):
            word |= (tap.color[c] & 0xFFFF) << (base + 16 * c)
        word |= (tap.m1 & 0xFFFF) << (base + 48)
        word |= (tap.m2 & 0xFFFF) << (base + 64)
        word |= (tap.nd & ((1 << 48) - 1)) << (base + 80)
        word |= (tap.length & 0xFF) << (base + 128)
    word |= (p.fx & 0x3FF) << 640
    word |= (p.fy & 0x3FF) << 650
    word |= (p.prev & 0xF) << 660
    word |= (p.in_frame & 1) << 664
    word |= (p.tile_start & 1) << 665
    word |= (reserved & 0x3F) << 666
    return word


# temporal unit

@dataclass
class TemporalOut:
    color: tuple
    m1: int
    m2: int
    nd: int
    length: int
    in_frame: int
    detail: dict = field(default_factory=dict)


def tap_consistent(tap, i, p, s, cur_normal, cur_depth):
    if not (p.prev >> i) & 1:
        return False
    if not nd_usable(p.nd) or not nd_usable(tap.nd):
        return False
    if not all(fp16_is_finite(c) for c in tap.color):
        return False
    if not (fp16_is_finite(tap.m1) and fp16_is_finite(tap.m2)):
        return False
    tap_depth = depth_magnitude(nd_depth(tap.nd))
    if abs(tap_depth - cur_depth) << 10 > s.depth_tol * abs(cur_depth):
        return False
    threshold = (s.normal_thr * NORMAL_ONE_SQ) >> 10
    return dot(nd_normal(tap.nd), cur_normal) >= threshold


def temporal(p, s):
    cur = [fp16_to_fix(c, 10, COLOR_BITS) for c in p.color]
    lum = luminance(cur)
    cur_m1 = lum
    cur_m2 = square_u16_16(lum)
    cur_normal = nd_normal(p.nd)
    cur_depth = depth_magnitude(nd_depth(p.nd)) if nd_usable(p.nd) else 0

    # bilinear weights and consistency
    horizontal = [1024 - p.fx, p.fx]
    vertical = [1024 - p.fy, p.fy]
    weights = []
    valid = []
    for i, tap in enumerate(p.taps):
        weights.append((horizontal[i & 1] * vertical[i >> 1] + 512) >> 10)
        valid.append(tap_consistent(tap, i, p, s, cur_normal, cur_depth))
    weight_sum = sum(w for w, v in zip(weights, valid) if v)
    history = weight_sum > 0

    # length and alpha
    if history:
        previous = max(t.length for t, w, v in zip(p.taps, weights, valid) if v and w > 0)
        length = min(255, previous + 1)
    else:
        length = 1
    alpha = ALPHA.get(length, ALPHA_MIN)

    # renormalized resample
    hist = [0, 0, 0]
    hist_m1 = 0
    hist_m2 = 0
    norm = [0, 0, 0, 0]
    if history:
        reciprocal = (1 << 20) // weight_sum
        norm = [((w * reciprocal + 512) >> 10) if v else 0 for w, v in zip(weights, valid)]
        for c in range(3):
            acc = sum(n * fp16_to_fix(t.color[c], 10, COLOR_BITS) for n, t in zip(norm, p.taps))
            hist[c] = min(COLOR_MAX, (acc + 512) >> 10)
        acc = sum(n * fp16_to_fix(t.m1, 10, COLOR_BITS) for n, t in zip(norm, p.taps))
        hist_m1 = min(COLOR_MAX, (acc + 512) >> 10)
        acc = sum(n * fp16_to_fix(t.m2, 16, M2_BITS) for n, t in zip(norm, p.taps))
        hist_m2 = min(M2_MAX, (acc + 512) >> 10)

    # exponential blend
    def blend(now, old, top):
        return min(top, (alpha * now + (1024 - alpha) * old + 512) >> 10)

    color = tuple(blend(cur[c], hist[c], COLOR_MAX) for c in range(3))
    m1 = blend(cur_m1, hist_m1, COLOR_MAX)
    m2 = blend(cur_m2, hist_m2, M2_MAX)
    return TemporalOut(
        color=tuple(fix_to_fp16(c, 10) for c in color),
        m1=fix_to_fp16(m1, 10),
        m2=fix_to_fp16(m2, 16),
        nd=p.nd,
        length=length,
        in_frame=p.in_frame,
        detail=dict(valid=valid, weights=weights, weight_sum=weight_sum, norm=norm,
                    alpha=alpha, hist=hist, hist_m1=hist_m1, hist_m2=hist_m2,
                    color_fix=color, m1_fix=m1, m2_fix=m2))


# variance unit

def variance(front):
    """front[y][x] are TemporalOut; returns the FP16 variance of every pixel."""
    m1 = [[fp16_to_fix(front[y][x].m1, 10, COLOR_BITS) for x in range(TILE)] for y in range(TILE)]
    m2 = [[fp16_to_fix(front[y][x].m2, 16, M2_BITS) for x in range(TILE)] for y in range(TILE)]
    out = [[0] * TILE for _ in range(TILE)]
    for y in range(TILE):
        for x in range(TILE):
            if front[y][x].length >= 4:
                mean1 = m1[y][x]
                mean2 = m2[y][x]
            else:
                count = 0
                sum1 = 0
                sum2 = 0
                for dy in (-1, 0, 1):
                    for dx in (-1, 0, 1):
                        u = x + dx
                        v = y + dy
                        if 0 <= u < TILE and 0 <= v < TILE and front[v][u].in_frame:
                            count += 1
                            sum1 += m1[v][u]
                            sum2 += m2[v][u]
                if count == 0:
                    out[y][x] = 0
                    continue
                mean1 = (sum1 * MEAN_RCP[count]) >> 20
                mean2 = (sum2 * MEAN_RCP[count]) >> 20
            value = min(VAR_MAX, max(0, mean2 - square_u16_16(mean1)))
            out[y][x] = fix_to_fp16(value, 16)
    return out


# a-trous pass

def edge_weight(exponent):
    exponent = min(EXP_MAX, exponent)
    return EXP2_TABLE[exponent & 63] >> (exponent >> 6)


def atrous_pass(color, var, nd, in_frame, step, lo, hi, s):
    """color[y][x] = (R, G, B) FP16, var[y][x] FP16; returns new colour and variance over the region."""
    out_color = {}
    out_var = {}
    detail = {}
    fixed = {}

    def fixed_of(x, y):
        key = (x, y)
        if key not in fixed:
            rgb = tuple(fp16_to_fix(c, 10, COLOR_BITS) for c in color[y][x])
            fixed[key] = (rgb, luminance(rgb), fp16_to_fix(var[y][x], 16, VAR_BITS))
        return fixed[key]

    def tap_valid(x, y):
        return in_frame[y][x] and nd_usable(nd[y][x])

    for y in range(lo, hi + 1):
        for x in range(lo, hi + 1):
            rgb_p, lum_p, _ = fixed_of(x, y)

            # 3x3 variance prefilter and luminance reciprocal
            prefilter = 0
            for dy in (-1, 0, 1):
                for dx in (-1, 0, 1):
                    g = (2 - abs(dx)) * (2 - abs(dy))
                    prefilter += g * fixed_of(x + dx, y + dy)[2]
            prefilter = (prefilter + 8) >> 4
            deviation = isqrt(prefilter)
            reciprocal = (1 << 20) // (1 + s.sigma_l * deviation)

            key_p = depth_key(nd_depth(nd[y][x]))
            normal_p = nd_normal(nd[y][x])
            weight_sum = 0
            acc = [0, 0, 0]
            acc_var = 0
            for j in range(-2, 3):
                for i in range(-2, 3):
                    u = x + i * step
                    v = y + j * step
                    kernel = 4 * B3[i + 2] * B3[j + 2]
                    if i == 0 and j == 0:
                        edge = 1024
                    elif not tap_valid(u, v):
                        continue
                    else:
                        _, lum_q, _ = fixed_of(u, v)
                        e_depth = (abs(key_p - depth_key(nd_depth(nd[v][u]))) * s.sigma_z) >> 4
                        e_normal = (max(0, NORMAL_ONE_SQ - dot(normal_p, nd_normal(nd[v][u]))) * s.sigma_n) >> 16
                        e_lum = (abs(lum_p - lum_q) * reciprocal) >> 12
                        edge = edge_weight(e_depth + e_normal + e_lum)
                    w = (kernel * edge) >> 10
                    rgb_q, _, var_q = fixed_of(u, v)
                    weight_sum += w
                    for c in range(3):
                        acc[c] += w * rgb_q[c]
                    acc_var += (w * w * var_q) >> 13
            out_color[(x, y)] = tuple(fp16_from_ratio(a, 1024 * weight_sum) for a in acc)
            out_var[(x, y)] = fp16_from_ratio(acc_var, 8 * weight_sum * weight_sum)
            detail[(x, y)] = dict(prefilter=prefilter, deviation=deviation, reciprocal=reciprocal,
                                  weight_sum=weight_sum, acc=tuple(acc), acc_var=acc_var)
    return out_color, out_var, detail


# whole tile

def process_tile(beats, s):
    """beats: 1936 ingress words in raster order; returns (colour beats, history beats, intermediates)."""
    pixels = [unpack_beat(b) for b in beats]
    front = [[temporal(pixels[y * TILE + x], s) for x in range(TILE)] for y in range(TILE)]
    var = variance(front)
    front_var = var
    nd = [[front[y][x].nd for x in range(TILE)] for y in range(TILE)]
    in_frame = [[front[y][x].in_frame for x in range(TILE)] for y in range(TILE)]
    color = [[front[y][x].color for x in range(TILE)] for y in range(TILE)]

    results = []
    for step, lo, hi in PASSES:
        out_color, out_var, detail = atrous_pass(color, var, nd, in_frame, step, lo, hi, s)
        results.append((out_color, out_var, detail))
        color = [[out_color.get((x, y), color[y][x]) for x in range(TILE)] for y in range(TILE)]
        var = [[out_var.get((x, y), var[y][x]) for x in range(TILE)] for y in range(TILE)]

    col_beats = []
    hist_beats = []
    first_color = results[0][0]
    final_color, final_var, _ = results[2]
    for y in range(CENTRE_LO, CENTRE_HI + 1):
        for x in range(CENTRE_LO, CENTRE_HI + 1):
            r, g, b = final_color[(x, y)]
            col_beats.append(r | (g << 16) | (b << 32) | (final_var[(x, y)] << 48))
            r, g, b = first_color[(x, y)]
            t = front[y][x]
            hist_beats.append(r | (g << 16) | (b << 32) | (t.m1 << 48) | (t.m2 << 64) | (t.length << 80))
    return col_beats, hist_beats, dict(front=front, var=front_var, passes=results)
