#!/usr/bin/env python3
# ============================================================================
# deorient_error.py: deorientation model error against the exact rotation
# ============================================================================
"""Measures deorient() against deorient_reference() in output LSB.

Two sets of windows are run: the engine's windows from model/sweeps.py
(scene and uniform pixels through element scaling, window sums and the
transport rounding), and full-scale coherency matrices of a few random looks
drawn directly at the unit's inputs. Run from the repository root:

    python3 tools/poly/deorient_error.py [--windows N] [--seed N]
"""

import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2]))

from model import bpde_model as bm  # noqa: E402
from model import sweeps  # noqa: E402
from model.deorient import deorient, deorient_reference  # noqa: E402

OUTPUTS = (("t22r", 1), ("t33r", 2), ("t12r_re", 3), ("t12r_im", 4))
WINDOW_MAX = 25575


def engine_window(rng, index):
    if index % 8 == 7:
        window = sweeps.uniform_window(rng)
    else:
        window = sweeps.scene_window(rng, bright=index % 4 == 3)
    return tuple(bm.transport(wsum) for wsum in sweeps.element_sums(window))


def full_scale_window(rng, index):
    """T = sum of k k^H over one to six looks, scaled so that its largest
    diagonal element is between 1/16 of full scale and full scale."""
    looks = [[complex(rng.gauss(0, 1), rng.gauss(0, 1)) * rng.uniform(0.05, 1.0)
              for _ in range(3)] for _ in range(rng.randint(1, 6))]
    t = [[sum(k[i] * k[j].conjugate() for k in looks) for j in range(3)] for i in range(3)]
    peak = max(t[i][i].real for i in range(3))
    gain = rng.uniform(WINDOW_MAX / 16, WINDOW_MAX) / peak
    return (int(t[0][0].real * gain), int(t[1][1].real * gain), int(t[2][2].real * gain),
            int(t[0][1].real * gain), int(t[0][1].imag * gain),
            int(t[0][2].real * gain), int(t[0][2].imag * gain),
            int(t[1][2].real * gain), int(t[1][2].imag * gain))


def measure(source, count, seed, target):
    rng = random.Random(seed)
    worst = {name: (0.0, None) for name, _ in OUTPUTS}
    total = {name: 0.0 for name, _ in OUTPUTS}
    over = 0
    for index in range(count):
        inputs = source(rng, index)
        got = deorient(*inputs)
        want = deorient_reference(*inputs)
        for name, position in OUTPUTS:
            error = abs(got[position] - want[position])
            total[name] += error
            if error > worst[name][0]:
                worst[name] = (error, inputs)
            over += error > target
    return worst, {name: value / count for name, value in total.items()}, over


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--windows", type=int, default=100000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--target", type=float, default=1.0, help="error target in LSB")
    args = parser.parse_args()

    status = 0
    for title, source, seed in (("engine windows (model/sweeps.py)", engine_window, args.seed),
                                ("full-scale coherency matrices", full_scale_window, args.seed + 1)):
        worst, mean, over = measure(source, args.windows, seed, args.target)
        print("%s: %d windows, seed %d" % (title, args.windows, seed))
        print("  output    max LSB  mean LSB  inputs at max")
        for name, _ in OUTPUTS:
            print("  %-8s  %7.3f  %8.3f  %s" % (name, worst[name][0], mean[name],
                                                 " ".join(str(v) for v in worst[name][1])))
        print("  outputs beyond %g LSB: %d" % (args.target, over))
        status |= over != 0
    return status


if __name__ == "__main__":
    sys.exit(main())
