#!/usr/bin/env python3
# ============================================================================
# diagonal_sign.py: sign of the deorientation diagonal term
# ============================================================================
"""Decides that d = C x + S |y| >= 0 for every |x| <= 25575, |y| <= 51150.

C and S depend on the octant (swap, x < 0) and on q alone. Every q from 0 to
2^20 - 1 is run through the model's own steps in both octant bits, which
covers every C and S that the unit can form. In each octant d is a linear
form a M + b m of the major and minor operands. A class whose a and b are
both nonnegative needs nothing more. Otherwise the ratio m / M is bounded
from q and the extremes of M' recip(M') over all 2^16 normalized operands,
and d is checked at both ends of that interval. A class that the bound does
not decide is searched exactly over every M in range.

Run from the repository root:

    python3 tools/poly/diagonal_sign.py [--negate TABLE SEGMENT COEFFICIENT]
"""

import argparse
import pathlib
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2]))

from model import coeffs  # noqa: E402
from model import deorient as unit  # noqa: E402

X_MAX = 25575
Y_MAX = 51150

Q_MAX = (1 << coeffs.Q_FRAC) - 1
Q_STEP = 1 << unit.Q_SHIFT
NORM_ONE = 1 << unit.NORM_FRAC

TABLES = {"recip": "RECIP_TABLE", "atan": "ATAN_TABLE", "sin": "SIN_TABLE",
          "cos": "COS_TABLE"}
COEFFICIENTS = ("a2", "a1", "a0")
MAX_FAILURES = 10

# (swap, x < 0) and the signs that turn (C, S) into (a, b) of d = a M + b m
OCTANTS = (
    (False, False, "|y| <= x"),
    (False, True, "|y| <= -x"),
    (True, False, "|y| > x >= 0"),
    (True, True, "|y| > -x > 0"),
)


# ============================================================================
# Octant geometry
# ============================================================================

def form(swap, negative_x, cos_phi, sin_phi):
    """(a, b) of d = a M + b m."""
    if swap:
        return sin_phi, -cos_phi if negative_x else cos_phi
    return -cos_phi if negative_x else cos_phi, sin_phi


def to_inputs(swap, negative_x, major, minor):
    """(x, |y|) of a major and minor operand pair."""
    if swap:
        return (-minor if negative_x else minor), major
    return (-major if negative_x else major), minor


def major_range(swap, negative_x):
    if swap:
        return 1, Y_MAX
    return (1 if negative_x else 0), X_MAX


def minor_range(swap, negative_x, major):
    if swap:
        return (1 if negative_x else 0), min(X_MAX, major - 1)
    return 0, major


def normalize(major):
    shift = min(17 - major.bit_length(), 16)
    return shift, major << shift


# ============================================================================
# Ratio bound from q
# ============================================================================

def recip_products(recips):
    """Smallest and largest M' recip(M') over every normalized operand."""
    products = []
    for fraction, recip in enumerate(recips):
        if recip <= 0:
            sys.exit("diagonal_sign: FAIL recip(%d) = %d is not positive"
                     % (NORM_ONE + fraction, recip))
        products.append((NORM_ONE + fraction) * recip)
    return min(products), max(products)


def ratio_bounds(q, product_min, product_max):
    """m / M lies within [low, high] for every pair that gives q, each bound
    a (numerator, denominator) pair."""
    low = (q * Q_STEP, product_max)
    if q == Q_MAX:
        return low, (1, 1)
    high_numerator = (q + 1) * Q_STEP - 1
    if high_numerator >= product_min:
        return low, (1, 1)
    return low, (high_numerator, product_min)


def nonnegative_at(a, b, ratio):
    numerator, denominator = ratio
    return a * denominator + b * numerator >= 0


# ============================================================================
# Exact search over the major operand
# ============================================================================

def ceil_div(numerator, denominator):
    return -(-numerator // denominator)


def search(q, swap, negative_x, a, b, recips):
    """First (x, |y|, d) with d < 0 and this q, or None."""
    first, last = major_range(swap, negative_x)
    for major in range(max(first, 1), last + 1):
        shift, major_norm = normalize(major)
        recip = recips[major_norm - NORM_ONE]
        scale = recip << shift
        low = ceil_div(q * Q_STEP, scale)
        high = major if q == Q_MAX else ((q + 1) * Q_STEP - 1) // scale
        minor_low, minor_high = minor_range(swap, negative_x, major)
        low = max(low, minor_low)
        high = min(high, minor_high)
        if low > high:
            continue
        for minor in (low, high):
            if unit.quotient(minor << shift, recip)[1] != q:
                sys.exit("diagonal_sign: FAIL minor %d, major %d does not give q = %d"
                         % (minor, major, q))
            d = a * major + b * minor
            if d < 0:
                x, abs_y = to_inputs(swap, negative_x, major, minor)
                return x, abs_y, d
    return None


# ============================================================================
# Main
# ============================================================================

def negate(table, segment, coefficient):
    """Replace the model's table by a copy with one coefficient negated."""
    name = TABLES[table]
    rows = [list(row) for row in getattr(coeffs, name)]
    rows[segment][COEFFICIENTS.index(coefficient)] *= -1
    setattr(coeffs, name, tuple(tuple(row) for row in rows))
    print("diagonal_sign: %s segment %d %s negated (%d)"
          % (table, segment, coefficient, rows[segment][COEFFICIENTS.index(coefficient)]))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--negate", nargs=3, metavar=("TABLE", "SEGMENT", "COEFFICIENT"),
                        help="run on a copy of one table with a coefficient negated")
    args = parser.parse_args()
    start = time.time()

    if args.negate:
        table, segment, coefficient = args.negate
        if table not in TABLES or coefficient not in COEFFICIENTS:
            parser.error("TABLE is one of %s, COEFFICIENT one of %s"
                         % (", ".join(TABLES), ", ".join(COEFFICIENTS)))
        negate(table, int(segment), coefficient)

    # Reciprocal products
    recips = [unit.reciprocal(NORM_ONE + fraction)[3] for fraction in range(NORM_ONE)]
    product_min, product_max = recip_products(recips)

    # Every q in both octant bits. Once MAX_FAILURES counterexamples are
    # found the check has failed, and the remaining classes are only counted.
    counts = {octant[2]: [0, 0, 0] for octant in OCTANTS}
    failures = []
    unsearched = 0
    for swap in (False, True):
        for q in range(Q_MAX + 1):
            angle = unit.half_angle(q, swap)
            sin_g, cos_g = angle[-2], angle[-1]
            for octant_swap, negative_x, name in OCTANTS:
                if octant_swap != swap:
                    continue
                cos_phi, sin_phi = unit.rotation(sin_g, cos_g, negative_x)[2:]
                a, b = form(swap, negative_x, cos_phi, sin_phi)
                if a >= 0 and b >= 0:
                    counts[name][0] += 1
                    continue
                low, high = ratio_bounds(q, product_min, product_max)
                if nonnegative_at(a, b, low) and nonnegative_at(a, b, high):
                    counts[name][1] += 1
                    continue
                counts[name][2] += 1
                if len(failures) >= MAX_FAILURES:
                    unsearched += 1
                    continue
                found = search(q, swap, negative_x, a, b, recips)
                if found:
                    failures.append((name, q, cos_phi, sin_phi) + found)

    print("octant          q classes  a, b >= 0  ratio bound  exact search")
    for _, _, name in OCTANTS:
        trivial, bounded, searched = counts[name]
        print("%-14s  %9d  %9d  %11d  %12d"
              % (name, trivial + bounded + searched, trivial, bounded, searched))
    print("range: |x| <= %d, |y| <= %d, M' recip(M') in [%d, %d] x 2^-38"
          % (X_MAX, Y_MAX, product_min, product_max))
    print("time: %.1f s" % (time.time() - start))

    if failures:
        for name, q, cos_phi, sin_phi, x, abs_y, d in failures:
            print("FAIL %s q=%d C=%d S=%d x=%d |y|=%d: C x + S |y| = %d < 0"
                  % (name, q, cos_phi, sin_phi, x, abs_y, d))
        print("diagonal_sign: FAIL, C x + S |y| < 0 in %d q classes, %d more not searched"
              % (len(failures), unsearched))
        return 1
    print("diagonal_sign: PASS, C x + S |y| >= 0 for every q class and input in range")
    return 0


if __name__ == "__main__":
    sys.exit(main())
