#!/usr/bin/env python3
# ============================================================================
# gen_deorient_vectors.py: deorientation unit vectors from the model
# ============================================================================
"""Writes the deorientation testbench vectors, nine 16-bit inputs and the
six outputs of the model's deorient(). Run from the repository root:

    python3 tests/unit/deorient/gen_deorient_vectors.py OUTPUT [--seed N]
"""

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.abspath(os.path.join(os.path.dirname(__file__), '..', '..', '..')))

from model import bpde_model as bm  # noqa: E402
from model import coeffs  # noqa: E402
from model import sweeps  # noqa: E402
from model.deorient import Q_SHIFT, deorient_trace  # noqa: E402

INPUT_MIN  = -(1 << 15)
INPUT_MAX  = (1 << 15) - 1

INPUT_BITS  = (16,) * 9
OUTPUT_BITS = (16, 18, 18, 18, 18, 16)
LINE_DIGITS = (sum(INPUT_BITS) + sum(OUTPUT_BITS)) // 4


def pack(fields, widths):
    value = 0
    for field, bits in zip(fields, widths):
        value = (value << bits) | (field & ((1 << bits) - 1))
    return value


# ----------------------------------------------------------------------------
# Input sources
# ----------------------------------------------------------------------------

def window_inputs(rng, index):
    """Rounded window sums of a 5x5 window, as the transport delivers them."""
    if index % 8 == 7:
        window = sweeps.uniform_window(rng)
    else:
        window = sweeps.scene_window(rng, bright=index % 4 == 3)
    return tuple(bm.transport(wsum) for wsum in sweeps.element_sums(window))


def uniform_inputs(rng):
    return tuple(rng.randint(INPUT_MIN, INPUT_MAX) for _ in range(9))


def with_angle(rng, x, y):
    """Inputs whose x = t22 - t33 and y = 2 t23_re are the given values."""
    t23_re = y // 2
    low = max(INPUT_MIN, INPUT_MIN + x)
    high = min(INPUT_MAX, INPUT_MAX + x)
    t22 = rng.randint(low, high)
    others = [rng.randint(INPUT_MIN, INPUT_MAX) for _ in range(7)]
    t11, t12_re, t12_im, t13_re, t13_im, t23_im = others[:6]
    return (t11, t22, t22 - x, t12_re, t12_im, t13_re, t13_im, t23_re, t23_im)


def angle_inputs(rng):
    """A random angle over the whole circle at a random radius."""
    radius = math.exp(rng.uniform(0, math.log(65535)))
    phi = rng.uniform(-math.pi, math.pi)
    x = max(-65535, min(65535, int(round(radius * math.cos(phi)))))
    y = 2 * max(INPUT_MIN, min(INPUT_MAX, int(round(radius * math.sin(phi) / 2))))
    return with_angle(rng, x, y)


def segment_edge_inputs(rng):
    """Ratios minor / major and angles at the table segment boundaries."""
    kind = rng.randrange(3)
    major = rng.randint(1 << 10, 65535) & ~1
    if kind == 0:
        # reciprocal segment of the normalized major operand
        length = major.bit_length()
        segment = rng.randrange(1 << coeffs.REC_SEG_BITS)
        base = (1 << (length - 1)) + (segment << (length - 1 - coeffs.REC_SEG_BITS))
        major = max(2, min(65534, base + rng.choice((-2, 0, 2)))) & ~1
        minor = rng.randint(0, major)
    elif kind == 1:
        # arctangent segment of q
        segment = rng.randrange(1 << coeffs.ATN_SEG_BITS)
        minor = major * segment // (1 << coeffs.ATN_SEG_BITS) + rng.choice((-1, 0, 1))
        minor = max(0, min(major, minor))
    else:
        # sine and cosine segment of the half angle
        segment = rng.randrange((1 << coeffs.SC_SEG_BITS) + 1)
        psi = 2 * math.pi * segment / (8 << coeffs.SC_SEG_BITS) + rng.uniform(-1e-5, 1e-5)
        minor = max(0, min(major, int(round(major * math.tan(min(2 * psi, math.pi / 4))))))
    first, second = (major, minor) if rng.random() < 0.5 else (minor, major)
    return with_angle(rng, first * rng.choice((-1, 1)), second * rng.choice((-1, 1)))


def solve_step(rng, c, s, negative_y, residue):
    """Off-diagonal operands (a, b) with c a + s b + 1/2 on the given residue
    of the final rounding step, or None."""
    modulus = 1 << coeffs.SC_DATA_FRAC
    half = modulus >> 1
    sign = -1 if negative_y else 1
    if s % 2 == 0:
        return None
    inverse = pow(sign * s, -1, modulus)
    for _ in range(400):
        a = rng.randint(INPUT_MIN, INPUT_MAX)
        b = (residue - half - c * a) * inverse % modulus
        b = b - modulus if b >= half else b
        if INPUT_MIN <= b <= INPUT_MAX:
            return a, b
    return None


def rounding_inputs(rng):
    """t12r_re and t12r_im exactly on, or one below, a rounding step."""
    x = rng.randint(-65535, 65535)
    t23_re = rng.randint(INPUT_MIN, INPUT_MAX)
    base = with_angle(rng, x, 2 * t23_re)
    trace = deorient_trace(*base)
    residues = (0, (1 << coeffs.SC_DATA_FRAC) - 1)
    real = solve_step(rng, trace['c'], trace['s'], t23_re < 0, rng.choice(residues))
    imaginary = solve_step(rng, trace['c'], trace['s'], t23_re < 0, rng.choice(residues))
    if real is None or imaginary is None:
        return None
    t11, t22, t33, _, _, _, _, _, t23_im = base
    return (t11, t22, t33, real[0], imaginary[0], real[1], imaginary[1], t23_re, t23_im)


def corner_inputs(rng):
    """Octant boundaries, full scale, t23_re = -32768 and both normalizer ends."""
    cases = []
    cases.append((INPUT_MIN,) * 9)
    cases.append((INPUT_MAX,) * 9)
    cases.append((0,) * 9)
    cases.append((INPUT_MIN, INPUT_MAX, INPUT_MIN, INPUT_MIN, INPUT_MIN,
                  INPUT_MIN, INPUT_MIN, INPUT_MIN, INPUT_MIN))
    cases.append((INPUT_MIN, INPUT_MIN, INPUT_MAX, INPUT_MIN, INPUT_MIN,
                  INPUT_MIN, INPUT_MIN, INPUT_MAX, INPUT_MIN))
    for t22, t33 in ((INPUT_MAX, INPUT_MIN), (INPUT_MIN, INPUT_MAX), (0, 0),
                     (INPUT_MIN, INPUT_MIN), (1, 0), (0, 1)):
        for t23_re in (INPUT_MIN, INPUT_MIN + 1, -1, 0, 1, INPUT_MAX):
            for t12 in (INPUT_MIN, INPUT_MAX):
                cases.append((INPUT_MIN, t22, t33, t12, t12, INPUT_MIN, INPUT_MAX,
                              t23_re, INPUT_MIN))

    # Octant boundaries x = 0, y = 0 and |x| = |y|, exact and one off
    radii = [1, 2, 3, 4, 7, 100, 4096, 25575, 32767, 65534]
    for radius in radii:
        for x_sign, y_sign in ((1, 1), (-1, 1), (-1, -1), (1, -1)):
            for dx, dy in ((0, 0), (2, 0), (0, 2), (-2, 0), (0, -2)):
                x = x_sign * radius
                y = 2 * (y_sign * radius // 2)
                for point in ((x, 0), (0, y), (x, y), (x + dx, y + dy), (x + dx, 0), (dx, y)):
                    if abs(point[0]) <= 65535 and INPUT_MIN <= point[1] // 2 <= INPUT_MAX:
                        cases.append(with_angle(rng, *point))

    # t23_re = -32768 gives |y| = 65536 and a shift of 0
    for x in (0, 1, -1, 65535, -65535, 32768, -32768, rng.randint(-65535, 65535)):
        cases.append(with_angle(rng, x, -65536))

    # Shift 16: the major operand is 0 or 1
    for x in (0, 1, -1):
        for y in (0, 2, -2):
            cases.append(with_angle(rng, x, y))

    # Every shift between, with the major operand at both ends of its octave
    for length in range(1, 18):
        for major in ((1 << (length - 1)), (1 << length) - 1):
            for minor in (0, major // 3, major - 1, major):
                for x, y in ((major, minor), (minor, major), (-major, minor), (minor, -major)):
                    y = 2 * (y // 2)
                    if abs(x) <= 65535 and INPUT_MIN <= y // 2 <= INPUT_MAX:
                        cases.append(with_angle(rng, x, y))

    # Physical windows at full scale: the uniform window of the largest pixel
    for samples in ((2047, -2047, 2047, 2047, 0, 0), (2047, 2047, 2047, 2047, 2047, 2047),
                    (-2047, -2047, -2047, -2047, -2047, -2047), (0, 0, 2047, 0, 0, 2047),
                    (900, 0, 1500, 0, 0, 0)):
        cases.append(tuple(bm.transport(wsum) for wsum in sweeps.element_sums([samples] * 25)))
    return cases


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def build(rng, windows, uniform, angles, edges, rounding):
    groups = [('corner', corner_inputs(rng))]
    groups.append(('window', [window_inputs(rng, index) for index in range(windows)]))
    groups.append(('uniform', [uniform_inputs(rng) for _ in range(uniform)]))
    groups.append(('angle', [angle_inputs(rng) for _ in range(angles)]))
    groups.append(('segment edge', [segment_edge_inputs(rng) for _ in range(edges)]))
    steps = []
    while len(steps) < rounding:
        inputs = rounding_inputs(rng)
        if inputs is not None:
            steps.append(inputs)
    groups.append(('rounding step', steps))
    return groups


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('output')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--windows', type=int, default=40000)
    parser.add_argument('--uniform', type=int, default=40000)
    parser.add_argument('--angles', type=int, default=15000)
    parser.add_argument('--edges', type=int, default=10000)
    parser.add_argument('--rounding', type=int, default=4000)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    groups = build(rng, args.windows, args.uniform, args.angles, args.edges, args.rounding)
    lines = []
    shifts = set()
    flags = {'swap': 0, 'q saturated': 0}
    for _, cases in groups:
        for inputs in cases:
            assert all(INPUT_MIN <= value <= INPUT_MAX for value in inputs), inputs
            trace = deorient_trace(*inputs)
            shifts.add(trace['shift'])
            flags['swap'] += trace['swap']
            flags['q saturated'] += trace['q_full'] >> Q_SHIFT >= 1 << coeffs.Q_FRAC
            fields = pack(inputs, INPUT_BITS) << sum(OUTPUT_BITS) | pack(trace['outputs'], OUTPUT_BITS)
            lines.append('%0*x' % (LINE_DIGITS, fields))

    with open(args.output, 'w') as handle:
        handle.write('// generated by tests/unit/deorient/gen_deorient_vectors.py, seed %d\n' % args.seed)
        handle.write('%0*x\n' % (LINE_DIGITS, len(lines)))
        handle.write('\n'.join(lines) + '\n')

    for name, cases in groups:
        print('%-14s %7d' % (name, len(cases)))
    for name, count in flags.items():
        print('%-14s %7d' % (name, count))
    print('shifts covered %s' % ' '.join(str(shift) for shift in sorted(shifts)))
    print('%d vectors written to %s' % (len(lines), args.output))


if __name__ == '__main__':
    main()
