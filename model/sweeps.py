# ============================================================================
# sweeps.py: quotient range, error and divider reach of the model
# ============================================================================

import argparse
import math
import random

from model import bpde_model as bm
from model import coeffs as k
from model.deorient import Q_SHIFT, deorient, deorient_trace

SAMPLE_MAX = 2047
RAW_TO_M = 1.0 / (256 * 32)
OUTPUTS = ('ps', 'pd', 'pv', 'pc')
STEADY_SPREAD = 64
R1_PIXEL = (900, 0, 1500, 0, 0, 0)


def clip(value):
    return max(-SAMPLE_MAX, min(SAMPLE_MAX, int(round(value))))


# ----------------------------------------------------------------------------
# Random windows
# ----------------------------------------------------------------------------

def random_vector(rng, amplitude):
    vector = []
    for _ in range(3):
        magnitude = amplitude * rng.random()
        phase = rng.uniform(-math.pi, math.pi)
        vector += [magnitude * math.cos(phase), magnitude * math.sin(phase)]
    return vector


def scene_window(rng, bright=False):
    """25 pixels around a random mean vector with random spread."""
    if bright:
        mean = []
        for _ in range(2):
            magnitude = rng.uniform(800, 2000)
            phase = rng.uniform(-math.pi, math.pi)
            mean += [magnitude * math.cos(phase), magnitude * math.sin(phase)]
        mean += random_vector(rng, rng.choice((0, 300, 1200)))[:2]
        spread = rng.choice((0.0, 0.02, 0.1, 0.3)) * 2000
    else:
        amplitude = math.exp(rng.uniform(math.log(32), math.log(SAMPLE_MAX)))
        mean = random_vector(rng, amplitude)
        spread = amplitude * rng.choice((0.0, 0.05, 0.2, 0.5, 1.0))
    return [tuple(clip(value + rng.gauss(0, spread)) for value in mean) for _ in range(25)]


def uniform_window(rng):
    return [tuple(rng.randint(-SAMPLE_MAX, SAMPLE_MAX) for _ in range(6)) for _ in range(25)]


# ----------------------------------------------------------------------------
# Model on one window
# ----------------------------------------------------------------------------

def raw_sums(window):
    sums = [0] * 9
    for samples in window:
        for index, raw in enumerate(bm.coherency_raw(samples)):
            sums[index] += raw
    return sums


def element_sums(window):
    sums = [0] * 9
    for samples in window:
        for index, raw in enumerate(bm.coherency_raw(samples)):
            sums[index] += bm.scale_element(raw)
    return sums


def model_window(window, thr_low=bm.RESET_THR_LOW, thr_high=bm.RESET_THR_HIGH,
                 out_scale=bm.RESET_OUT_SCALE):
    return bm.decompose(element_sums(window), thr_low, thr_high, out_scale)


def unrounded_window(window):
    """The solver on 21-bit window sums, without the transport rounding."""
    rotated = [int(math.floor(value + 0.5)) for value in rotate_float(element_sums(window))]
    return bm.solver(*rotated, bm.RESET_THR_LOW, bm.RESET_THR_HIGH, bm.RESET_OUT_SCALE)


# ----------------------------------------------------------------------------
# Double-precision reference
# ----------------------------------------------------------------------------

def rotate_float(t):
    t11, t22, t33, t12_re, t12_im, t13_re, t13_im, t23_re, t23_im = t
    x = t22 - t33
    y = 2 * t23_re
    theta = 0.0 if (x == 0 and y == 0) else math.atan2(y, x) / 4
    c = math.cos(2 * theta)
    s = math.sin(2 * theta)
    return (t11,
            c * c * t22 + 2 * c * s * t23_re + s * s * t33,
            s * s * t22 - 2 * c * s * t23_re + c * c * t33,
            c * t12_re + s * t13_re,
            c * t12_im + s * t13_im,
            t23_im)


def decompose_float(raw, thr_low=bm.RESET_THR_LOW, thr_high=bm.RESET_THR_HIGH,
                    out_scale=bm.RESET_OUT_SCALE):
    """Yamaguchi decomposition with rotation in double precision, in the model's units."""
    t = [value * RAW_TO_M for value in raw]
    spread = math.hypot(t[1] - t[2], 2 * t[7])
    t11, t22r, t33r, t12r_re, t12r_im, t23_im = rotate_float(t)
    a = abs(t23_im)
    pc = 2 * a
    hh2 = t11 + t22r + 2 * t12r_re
    vv2 = t11 + t22r - 2 * t12r_re
    if 64 * vv2 < thr_low * hh2:
        vm = 1
    elif 64 * vv2 > thr_high * hh2:
        vm = 3
    else:
        vm = 2
    base = t33r - a
    pvc = max(4 * base if vm == 2 else 3.75 * base, 0.0)
    s = t11 - pvc / 2
    d = t22r - a - (pvc / 4 if vm == 2 else pvc * 7 / 30)
    cre = t12r_re + {1: -pvc / 6, 2: 0.0, 3: pvc / 6}[vm]
    n = cre * cre + t12r_im * t12r_im
    surface = t11 - t22r - t33r + pc > 0
    divisor = s if surface else d
    if divisor <= 0:
        q, f = 0.0, 1
    elif n >= divisor * 65536:
        q, f = float(bm.QUOTIENT_MAX), 1
    else:
        q, f = n / divisor, 0
    ps, pdb = (s + q, d - q) if surface else (s - q, d + q)
    out = tuple(min(max(p, 0.0) * out_scale / 32, float(bm.POWER_MAX)) for p in (ps, pdb, pvc, pc))
    return dict(out=out, vm=vm, surface=surface, f=f, divisor=divisor, q=q, spread=spread)


# ----------------------------------------------------------------------------
# Sweep 1: quotient range on bright windows
# ----------------------------------------------------------------------------

def sweep_quotient(count, seed):
    rng = random.Random(seed)
    rounded_max = 0
    rounded_saturated = 0
    unrounded_saturated = 0
    for _ in range(count):
        window = scene_window(rng, bright=True)
        _, info = model_window(window)
        if info['f'] == 0:
            rounded_max = max(rounded_max, info['q'])
        elif info['divisor'] > 0:
            rounded_saturated += 1
        _, info = unrounded_window(window)
        if info['f'] and info['divisor'] > 0:
            unrounded_saturated += 1

    _, rounded = model_window([R1_PIXEL] * 25)
    _, unrounded = unrounded_window([R1_PIXEL] * 25)
    exact_ps = rounded['s'] - rounded['n'] / rounded['divisor']
    print('R1 window (k1 = 900, k2 = 1500, k3 = 0, uniform)')
    print('  16-bit sums: q %6d  f %d  ps %6d  pd %6d' % (rounded['q'], rounded['f'], *rounded['out'][:2]))
    print('  21-bit sums: q %6d  f %d  ps %6d  pd %6d  (unsaturated q %d)' % (
        unrounded['q'], unrounded['f'], *unrounded['out'][:2], unrounded['n'] // unrounded['divisor']))
    print('  16-bit sums, real quotient: ps %.2f' % exact_ps)
    print('Bright random windows: %d' % count)
    print('  largest unsaturated quotient, 16-bit sums  %6d' % rounded_max)
    print('  saturated quotients, 16-bit sums           %6d' % rounded_saturated)
    print('  saturated quotients, 21-bit sums           %6d' % unrounded_saturated)
    return rounded_max, rounded, unrounded


# ----------------------------------------------------------------------------
# Sweep 2: error against the double-precision reference
# ----------------------------------------------------------------------------

def percentile(values, fraction):
    if not values:
        return float('nan')
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]


def sweep_error(count, seed):
    rng = random.Random(seed)
    errors = {name: [] for name in OUTPUTS}
    worst = {name: (0.0, None) for name in OUTPUTS}
    steady = {name: 0.0 for name in OUTPUTS}
    differ = {'vm': 0, 'branch': 0, 'case': 0}
    differ_trace = 0
    for index in range(count):
        window = uniform_window(rng) if index % 8 == 7 else scene_window(rng, bright=index % 4 == 3)
        _, model = model_window(window)
        reference = decompose_float(raw_sums(window))
        kinds = [kind for kind, key in (('vm', 'vm'), ('branch', 'surface'), ('case', 'f'))
                 if model[key] != reference[key]]
        if kinds:
            for kind in kinds:
                differ[kind] += 1
            differ_trace = max(differ_trace, sum(model['m'][:3]))
            continue
        for name, got, want in zip(OUTPUTS, model['out'], reference['out']):
            error = abs(got - want)
            errors[name].append(error)
            if error > worst[name][0]:
                worst[name] = (error, (model['divisor'], model['q']))
            if model['q'] <= model['divisor'] and reference['spread'] >= STEADY_SPREAD:
                steady[name] = max(steady[name], error)

    print('Model against double precision: %d windows' % count)
    print('  left out for another volume model %d, branch %d, divider case %d (largest trace %d)' % (
        differ['vm'], differ['branch'], differ['case'], differ_trace))
    print('  steady: q <= divisor and hypot(T22 - T33, 2 Re T23) >= %d' % STEADY_SPREAD)
    print('  output  max LSB  99.9% LSB  99% LSB  max LSB, steady  divisor, q at max')
    for name in OUTPUTS:
        print('  %-6s  %7.2f  %9.2f  %7.2f  %15.2f  %s' % (
            name, worst[name][0], percentile(errors[name], 0.999), percentile(errors[name], 0.99),
            steady[name], worst[name][1]))
    return worst, steady, differ


# ----------------------------------------------------------------------------
# Divider reach: hill climbing on one window
# ----------------------------------------------------------------------------

class WindowSearch:
    """Mutates single samples of a 5x5 window, keeping the element sums current."""

    def __init__(self, window, rng):
        self.window = [list(samples) for samples in window]
        self.rng = rng
        self.elements = [[bm.scale_element(raw) for raw in bm.coherency_raw(samples)]
                         for samples in self.window]
        self.sums = [sum(column) for column in zip(*self.elements)]

    def info(self):
        return bm.decompose(self.sums)[1]

    def set_sample(self, pixel, field, value):
        old = self.window[pixel][field]
        self.window[pixel][field] = value
        new = [bm.scale_element(raw) for raw in bm.coherency_raw(self.window[pixel])]
        for index in range(9):
            self.sums[index] += new[index] - self.elements[pixel][index]
        self.elements[pixel] = new
        return old

    def climb(self, cost, steps, scale):
        best = cost(self.info())
        for _ in range(steps):
            if best[1]:
                break
            pixel = self.rng.randrange(25)
            field = self.rng.randrange(6)
            step = self.rng.choice(scale)
            delta = step if self.rng.random() < 0.5 else -step
            value = clip(self.window[pixel][field] + delta)
            old = self.set_sample(pixel, field, value)
            trial = cost(self.info())
            if trial[0] <= best[0] or self.rng.random() < 0.01:
                best = trial
            else:
                self.set_sample(pixel, field, old)
        return best[1]

    def samples(self):
        return [tuple(samples) for samples in self.window]


def quotient_cost(target):
    def cost(info):
        if info['divisor'] <= 0:
            return 1e12, False
        exact = info['n'] / info['divisor']
        return abs(exact - (target + 0.5)), info['f'] == 0 and info['q'] == target
    return cost


# With t11 >= 0 and t22r >= t33r, c0 > 0 gives s >= 0 and c0 <= 0 gives d >= 0, and
# s = 0 needs t11 = 0 and pvc = 0. A negative divisor is therefore not expected.
def divisor_cost(surface, negative):
    def cost(info):
        branch = max(0, 1 - info['c0']) if surface else max(0, info['c0'])
        divisor = info['s'] if surface else info['d']
        miss = max(0, divisor + 1) if negative else abs(divisor)
        return branch + miss, branch == 0 and miss == 0
    return cost


def saturation_cost(exact):
    def cost(info):
        divisor = info['divisor']
        if divisor <= 0:
            return 1e12, False
        limit = divisor << 16
        miss = abs(info['n'] - limit) if exact else max(0, limit - info['n'])
        return miss / divisor, miss == 0
    return cost


def unit_divisor_cost(info):
    miss = abs(info['divisor'] - 1) * 100 + max(0, info['n'] - 65535) / 100 + max(0, 1000 - info['n']) / 100
    return miss, info['divisor'] == 1 and info['f'] == 0 and info['n'] >= 1000


def dihedral_start(target, dihedral_pixels=13):
    """Window of (a, j b, 0) and (0, 0, g) pixels whose quotient is near the target."""
    alpha = beta = 1500
    m22 = dihedral_pixels * beta * beta * RAW_TO_M
    m33 = max(0.0, m22 - m22 * m22 / max(target, 1))
    gamma = clip(math.sqrt(m33 / ((25 - dihedral_pixels) * RAW_TO_M)))
    return [(alpha, 0, 0, beta, 0, 0)] * dihedral_pixels + [(0, 0, 0, 0, gamma, 0)] * (25 - dihedral_pixels)


def quiet_start(rng):
    return [tuple(rng.randint(-12, 12) for _ in range(6)) for _ in range(25)]


def faint_helix_start(rng):
    """Rounding leaves t11 = 0, t22 = 0, t33 = 1 and Im T23 = -1, so c0 = 1 and s = 0."""
    return [(0, 0, 11, 2, 0, 12)] * 25


def faint_start(rng, attempt):
    return quiet_start(rng) if attempt % 2 else faint_helix_start(rng)


def search_targets():
    """Divider cases with their costs, start windows and step sizes."""
    coarse = (1, 2, 4, 16, 64)
    fine = (1, 2, 3)
    targets = []
    for surface in (True, False):
        branch = 'surface' if surface else 'double'
        targets.append(('divisor_zero_' + branch, divisor_cost(surface, False), faint_start, fine))
        targets.append(('divisor_negative_' + branch, divisor_cost(surface, True), faint_start, fine))
    targets.append(('divisor_one', unit_divisor_cost, lambda rng, attempt: dihedral_start(200, 20), coarse))
    for quotient in (32767, 32768, 43690, 43691, 65535):
        targets.append(('quotient_%d' % quotient, quotient_cost(quotient),
                        lambda rng, attempt, quotient=quotient: dihedral_start(quotient), coarse))
    targets.append(('saturated', saturation_cost(False), lambda rng, attempt: dihedral_start(90000), coarse))
    targets.append(('dividend_65536d', saturation_cost(True), lambda rng, attempt: dihedral_start(65536), coarse))
    return targets


# ----------------------------------------------------------------------------
# Rounding boundaries of the off-diagonal rotation
# ----------------------------------------------------------------------------

def off_diagonal_margin(m, part):
    """Distance of T12 c + T13 s from the rounding step, in 2^-21 LSB, and its sign."""
    trace = deorient_trace(*m)
    c, s = trace['c'], trace['s']
    if part == 're':
        first, second = m[3], m[5]
    else:
        first, second = m[4], m[6]
    if m[7] < 0:
        total = c * first - s * second + (1 << (k.SC_DATA_FRAC - 1))
    else:
        total = c * first + s * second + (1 << (k.SC_DATA_FRAC - 1))
    fraction = total & ((1 << k.SC_DATA_FRAC) - 1)
    if fraction < (1 << (k.SC_DATA_FRAC - 1)):
        return fraction, -1
    return (1 << k.SC_DATA_FRAC) - fraction, 1


def find_rounding_windows(seed, count, margin=64, limit=400000):
    """Windows whose T12 c + T13 s lies within margin of a rounding step, on
    either part, and whose result changes when that part rounds the other
    way. Returns a list of (part, window)."""
    rng = random.Random(seed)
    found = []
    for attempt in range(limit):
        if len(found) >= count:
            break
        part = ('re', 'im')[len(found) % 2]
        window = scene_window(rng, bright=attempt % 2 == 0)
        m = tuple(bm.transport(value) for value in element_sums(window))
        distance, direction = off_diagonal_margin(m, part)
        if distance > margin:
            continue
        rotated = list(deorient(*m))
        result = bm.solver(*rotated, bm.RESET_THR_LOW, bm.RESET_THR_HIGH, bm.RESET_OUT_SCALE)[0]
        rotated[3 if part == 're' else 4] += direction
        changed = bm.solver(*rotated, bm.RESET_THR_LOW, bm.RESET_THR_HIGH, bm.RESET_OUT_SCALE)[0]
        if changed != result:
            found.append((part, window))
    return found


def find_octant_windows(seed, count, limit=1000000):
    """Uniform windows with |T22 - T33| = 2 |Re T23| after the transport, where
    the quotient ahead of the arctangent saturates at 1 - 2^-20."""
    rng = random.Random(seed)
    found = []
    for _ in range(limit):
        if len(found) >= count:
            break
        samples = tuple(rng.randint(-SAMPLE_MAX, SAMPLE_MAX) for _ in range(6))
        window = [samples] * 25
        m = tuple(bm.transport(value) for value in element_sums(window))
        trace = deorient_trace(*m)
        saturated = (trace['q_full'] >> Q_SHIFT) >= (1 << k.Q_FRAC)
        if trace['major'] > 0 and trace['major'] == trace['minor'] and saturated:
            found.append(window)
    return found


def find_windows(seed=2, attempts=6, steps=20000, log=None):
    """Searches one window for each divider case. Returns name -> samples or None."""
    rng = random.Random(seed)
    found = {}
    for name, cost, start, scale in search_targets():
        found[name] = None
        for attempt in range(attempts):
            search = WindowSearch(start(rng, attempt), rng)
            if search.climb(cost, steps, scale):
                found[name] = search.samples()
                break
        if log:
            log('%-26s %s' % (name, 'found' if found[name] else 'not found in %d x %d steps' % (attempts, steps)))
    return found


def main():
    parser = argparse.ArgumentParser(description='Sweeps of the reference model')
    parser.add_argument('--windows', type=int, default=20000)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--skip-search', action='store_true')
    args = parser.parse_args()
    sweep_quotient(args.windows, args.seed)
    print()
    sweep_error(args.windows, args.seed + 1)
    if not args.skip_search:
        print()
        print('Divider cases reached from pixel inputs')
        found = find_windows(log=print)
        for name, window in found.items():
            if window:
                info = model_window(window)[1]
                print('  %-26s divisor %6d  n %11d  q %5d  f %d  surface %d  vm %d' % (
                    name, info['divisor'], info['n'], info['q'], info['f'], info['surface'], info['vm']))


if __name__ == '__main__':
    main()
