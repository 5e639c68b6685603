#!/usr/bin/env python3
# ============================================================================
# gen_solver_vectors.py: solver unit vectors from the reference model
# ============================================================================
"""Writes the solver testbench vectors, expected results from the model's
solver(), grouped by configuration so that the testbench changes the
thresholds and scale only between groups. Run from the repository root:

    python3 tests/unit/solver/gen_solver_vectors.py OUTPUT [--seed N]
"""

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.abspath(os.path.join(os.path.dirname(__file__), '..', '..', '..')))

from model.bpde_model import solver  # noqa: E402

# ----------------------------------------------------------------------------
# Input ranges
# ----------------------------------------------------------------------------

T11_MIN,  T11_MAX  = -(1 << 15), (1 << 15) - 1
WIDE_MIN, WIDE_MAX = -(1 << 17), (1 << 17) - 1
T23_MIN,  T23_MAX  = -(1 << 15), (1 << 15) - 1

QUOTIENT_TARGETS = (1, 32767, 32768, 43690, 43691, 65534, 65535)


class Vector:
    def __init__(self, inputs, thr_low, thr_high, out_scale):
        self.inputs = inputs
        self.config = (thr_low, thr_high, out_scale)
        self.result, self.details = solver(*inputs, thr_low, thr_high, out_scale)

    def line(self):
        t11, t22r, t33r, t12r_re, t12r_im, t23_im = self.inputs
        thr_low, thr_high, out_scale = self.config
        fields = ((t11, 16), (t22r, 18), (t33r, 18), (t12r_re, 18), (t12r_im, 18),
                  (t23_im, 16), (thr_low, 8), (thr_high, 8), (out_scale, 8), (self.result, 68))
        value = 0
        for field, bits in fields:
            value = (value << bits) | (field & ((1 << bits) - 1))
        return '%049x' % value


# ----------------------------------------------------------------------------
# Input sources
# ----------------------------------------------------------------------------

def random_inputs(rng):
    return (rng.randint(T11_MIN, T11_MAX), rng.randint(WIDE_MIN, WIDE_MAX),
            rng.randint(WIDE_MIN, WIDE_MAX), rng.randint(WIDE_MIN, WIDE_MAX),
            rng.randint(WIDE_MIN, WIDE_MAX), rng.randint(T23_MIN, T23_MAX))


def extreme_inputs(rng):
    def pick(low, high):
        return rng.choice((low, low + 1, -1, 0, 1, high - 1, high))
    return (pick(T11_MIN, T11_MAX), pick(WIDE_MIN, WIDE_MAX), pick(WIDE_MIN, WIDE_MAX),
            pick(WIDE_MIN, WIDE_MAX), pick(WIDE_MIN, WIDE_MAX), pick(T23_MIN, T23_MAX))


def physical_inputs(rng):
    """A rotated coherency matrix of a few random looks, as the pipeline sees it."""
    looks = [[complex(rng.gauss(0, 1), rng.gauss(0, 1)) * rng.uniform(0.1, 1.0)
              for _ in range(3)] for _ in range(rng.randint(1, 6))]
    t = [[sum(k[i] * k[j].conjugate() for k in looks) for j in range(3)] for i in range(3)]
    peak = max(abs(t[i][j]) for i in range(3) for j in range(3)) or 1.0
    gain = rng.uniform(0.05, 1.0) * 25000 / peak
    return (int(t[0][0].real * gain), int(t[1][1].real * gain), int(t[2][2].real * gain),
            int(t[0][1].real * gain), int(t[0][1].imag * gain), int(t[1][2].imag * gain))


def surface_inputs(rng, divisor, t12r_re, t12r_im):
    """Surface branch with pvc = 0, so that the divisor is t11 and n = |t12r|^2."""
    a = rng.randint(0, 2000)
    t33r = rng.randint(WIDE_MIN, a)
    t22r = rng.randint(WIDE_MIN, min(WIDE_MAX, divisor + 2 * a - t33r - 1))
    return (divisor, t22r, t33r, t12r_re, t12r_im, a * rng.choice((-1, 1)))


def quotient_inputs(rng, quotient):
    """Inputs whose division gives exactly this unsaturated quotient."""
    limit = min(WIDE_MAX, math.isqrt(quotient * T11_MAX))
    for _ in range(1000):
        t12r_re = rng.randint(-limit, limit)
        t12r_im = rng.randint(-limit, limit)
        n = t12r_re * t12r_re + t12r_im * t12r_im
        for divisor in (n // quotient, n // quotient + 1):
            if 1 <= divisor <= T11_MAX and n // divisor == quotient:
                return surface_inputs(rng, divisor, t12r_re, t12r_im)
    return None


def saturation_edge_inputs(rng):
    """n = 65536 * divisor exactly, or a little below it."""
    x = rng.randint(0, 127)
    y = rng.randint(0 if x else 1, 127)
    below = rng.choice((0, 0, 1, 2, 5))
    return surface_inputs(rng, x * x + y * y, 256 * x, 256 * y - below)


def threshold_edge_inputs(rng, threshold):
    """hh2 and vv2 with 64 vv2 equal to threshold * hh2, off by -1, 0 or +1."""
    k = rng.randint(-1000, 1000)
    hh2 = 64 * k
    vv2 = threshold * k + rng.choice((-1, 0, 0, 1))
    if (hh2 + vv2) % 2 or (hh2 - vv2) % 4:
        vv2 -= (hh2 - vv2) % 4
    total = (hh2 + vv2) // 2
    t11 = max(T11_MIN, min(T11_MAX, total // 2))
    t22r = total - t11
    t12r_re = (hh2 - vv2) // 4
    if not (WIDE_MIN <= t22r <= WIDE_MAX and WIDE_MIN <= t12r_re <= WIDE_MAX):
        return None
    return (t11, t22r, rng.randint(WIDE_MIN, WIDE_MAX), t12r_re,
            rng.randint(WIDE_MIN, WIDE_MAX), rng.randint(T23_MIN, T23_MAX))


# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

def configurations(rng, count):
    fixed = [(40, 101, 32), (0, 255, 32), (255, 0, 255), (0, 0, 0), (64, 64, 1), (255, 255, 255)]
    return fixed + [(rng.randint(0, 255), rng.randint(0, 255), rng.randint(0, 255))
                    for _ in range(count - len(fixed))]


def build(rng, groups, per_group):
    vectors = []
    for thr_low, thr_high, out_scale in configurations(rng, groups):
        group = []
        while len(group) < per_group:
            kind = rng.random()
            if kind < 0.30:
                inputs = random_inputs(rng)
            elif kind < 0.40:
                inputs = extreme_inputs(rng)
            elif kind < 0.75:
                inputs = physical_inputs(rng)
            elif kind < 0.85:
                inputs = quotient_inputs(rng, rng.choice(QUOTIENT_TARGETS))
            elif kind < 0.90:
                inputs = saturation_edge_inputs(rng)
            else:
                inputs = threshold_edge_inputs(rng, rng.choice((thr_low, thr_high)))
            if inputs is not None:
                group.append(Vector(inputs, thr_low, thr_high, out_scale))
        vectors.extend(group)
    return vectors


def directed():
    """Fixed cases: saturation boundary, the large-quotient case and sign limits."""
    cases = [
        # n = 65536 * 25 exactly saturates, n one below does not
        ((25, -1000, -1000, 768, 1024, 0), 40, 101, 32),
        ((25, -1000, -1000, 768, 1023, 0), 40, 101, 32),
        # divisor 1000 with n = 50,000,000 (quotient 50,000)
        ((1000, -500, -500, 5000, 5000, 0), 40, 101, 32),
        # divisor 1 and 0, largest magnitudes
        ((1, -2, -2, 0, 0, 0), 40, 101, 32),
        ((0, -2, -2, 3, 4, 0), 40, 101, 32),
        ((T11_MAX, WIDE_MIN, WIDE_MIN, WIDE_MIN, WIDE_MIN, T23_MIN), 255, 255, 255),
        ((T11_MIN, WIDE_MAX, WIDE_MAX, WIDE_MAX, WIDE_MAX, T23_MAX), 0, 0, 255),
        ((T11_MIN, WIDE_MIN, WIDE_MAX, WIDE_MIN, WIDE_MAX, T23_MIN), 128, 1, 32),
        ((0, 0, 0, 0, 0, 0), 40, 101, 32),
    ]
    return [Vector(inputs, *config) for inputs, *config in cases]


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def summary(vectors):
    counts = {'divisor <= 0': 0, 'saturated': 0, 'n = 65536 d': 0, 'q >= 32768': 0, 'q 43691..65535': 0,
              'q 65535, f 0': 0, 'surface': 0, 'double bounce': 0,
              'vm 1': 0, 'vm 2': 0, 'vm 3': 0, 'power clipped': 0}
    for vector in vectors:
        details = vector.details
        q, f = details['q'], details['f']
        counts['divisor <= 0'] += details['divisor'] <= 0
        counts['saturated'] += f == 1 and details['divisor'] > 0
        counts['n = 65536 d'] += details['n'] == details['divisor'] << 16
        counts['q >= 32768'] += f == 0 and q >= 32768
        counts['q 43691..65535'] += f == 0 and q >= 43691
        counts['q 65535, f 0'] += f == 0 and q == 65535
        counts['surface'] += details['surface']
        counts['double bounce'] += not details['surface']
        counts['vm %d' % details['vm']] += 1
        counts['power clipped'] += 0xFFFF in details['out']
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('output')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--groups', type=int, default=40)
    parser.add_argument('--per-group', type=int, default=500)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    vectors = directed() + build(rng, args.groups, args.per_group)
    with open(args.output, 'w') as handle:
        handle.write('// generated by tests/unit/solver/gen_solver_vectors.py, seed %d\n' % args.seed)
        handle.write('%049x\n' % len(vectors))
        for vector in vectors:
            handle.write(vector.line() + '\n')

    for name, count in summary(vectors).items():
        print('%-16s %6d' % (name, count))
    print('%d vectors written to %s' % (len(vectors), args.output))


if __name__ == '__main__':
    main()
