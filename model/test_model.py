"""Checks of the reference model's number helpers against NumPy's FP16, and of the committed tiles.

Run: python3 model/test_model.py [--cases DIR]. Prints 'N passed, N failed'.
"""

import argparse
import os
import random
import struct
import sys
import tempfile

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import dnr_model as m  # noqa: E402
import gen_cases  # noqa: E402


def as_float(h):
    return float(np.frombuffer(struct.pack("<H", h), dtype=np.float16)[0])


def as_code(value):
    return struct.unpack("<H", np.float16(value).tobytes())[0]


def check_to_fixed():
    """Every FP16 code to U8.10 and U16.16, against NumPy's nearest-even rounding."""
    for frac, width in ((10, 18), (16, 32), (16, 24)):
        top = (1 << width) - 1
        for h in range(0x10000):
            value = as_float(h)
            if np.isnan(value) or (h >> 15):
                expected = 0
            elif np.isinf(value):
                expected = top
            else:
                expected = min(top, int(np.round(value * (1 << frac))))
            got = m.fp16_to_fix(h, frac, width)
            if got != expected:
                return f"fp16_to_fix({h:#06x}, {frac}, {width}) = {got}, expected {expected}"
    return None


def check_ratio():
    """Quotients against NumPy, on values where one float64 rounding cannot hide a tie."""
    rng = random.Random(1)
    for _ in range(200000):
        den = rng.randrange(1, 1 << 21)
        num = rng.randrange(0, 1 << 30)
        got = m.fp16_from_ratio(num, den)
        exact = num / den
        expected = as_code(exact) if exact < 65520 else 0x7C00
        if expected == 0x7C00:
            expected = 0x7BFF
        if got != expected:
            # a float64 quotient can only disagree next to a tie; settle it exactly
            low, high = sorted((got, expected))
            midpoint = (as_float(low) + as_float(high)) / 2
            if abs(exact - midpoint) > 1e-9 * max(1.0, exact):
                return f"fp16_from_ratio({num}, {den}) = {got:#06x}, expected {expected:#06x}"
    for num, den, expected in ((1, 3, 0x3555), (65504, 1, 0x7BFF), (65520, 1, 0x7BFF),
                               (1, 1 << 24, 0x0001), (1, 1 << 25, 0x0000), (3, 1 << 25, 0x0002),
                               ((1 << 25) - 1, 1 << 38, 0x0800), ((1 << 24) - 1, 1 << 38, 0x0400),
                               (2047, 1 << 24, 0x07FF), (2047 * 2 + 1, 1 << 25, 0x0800)):
        got = m.fp16_from_ratio(num, den)
        if got != expected:
            return f"fp16_from_ratio({num}, {den}) = {got:#06x}, expected {expected:#06x}"
    return None


def check_isqrt():
    for v in list(range(5000)) + [random.Random(2).randrange(1 << 24) for _ in range(5000)] + [(1 << 24) - 1]:
        root = m.isqrt(v)
        if not (root * root <= v < (root + 1) * (root + 1)):
            return f"isqrt({v}) = {root}"
    return None


def check_bounds():
    """The accumulator bounds that the specification derives."""
    kernel = [4 * a * b for a in m.B3 for b in m.B3]
    if sum(kernel) != 1024 or max(kernel) != 144:
        return "kernel does not sum to 1024 with a centre of 144"
    if sum(k * k for k in kernel) * m.VAR_MAX >> 13 >= 1 << 28:
        return "variance accumulator exceeds 28 bits"
    if 1024 * m.COLOR_MAX >= 1 << 28:
        return "colour accumulator exceeds 28 bits"
    if m.square_u16_16(m.LUM_MAX) > m.M2_MAX or m.fix_to_fp16(m.square_u16_16(m.LUM_MAX), 16) >= 0x7C00:
        return "m2 of the largest luminance is not a finite FP16"
    return None


def check_cases(folder, names):
    """The committed tiles equal what their generator writes now."""
    with tempfile.TemporaryDirectory() as out:
        for name in names:
            gen_cases.write_case(name, out, None)
            for kind in ("in", "col", "hist", "cfg"):
                path = f"{name}.{kind}.hex"
                with open(os.path.join(out, path)) as fresh, open(os.path.join(folder, path)) as kept:
                    if fresh.read() != kept.read():
                        return f"{path} differs from its generator's output"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
    parser.add_argument("--names", nargs="*", default=list(gen_cases.CASES))
    args = parser.parse_args()
    checks = [check_to_fixed, check_ratio, check_isqrt, check_bounds, lambda: check_cases(args.cases, args.names)]
    names = ["to_fixed", "ratio", "isqrt", "bounds", "cases"]
    failed = 0
    for name, check in zip(names, checks):
        error = check()
        if error:
            failed += 1
            print(f"FAIL {name}: {error}")
        else:
            print(f"pass {name}")
    print(f"model: {len(checks) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
