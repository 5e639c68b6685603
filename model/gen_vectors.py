# ============================================================================
# gen_vectors.py: testbench cases from the reference model
# ============================================================================

import argparse
import math
import os
import random

from model import bpde_model as bm
from model import sweeps

EVENT_NONE = 0
EVENT_CORE = 1
EVENT_FORMATTER = 2
EVENT_BOTH = 3

SAMPLE_MAX = 2047


class Case:
    """Words with reset events, and notes for the file header."""

    def __init__(self, name):
        self.name = name
        self.entries = []
        self.notes = []
        self.pending_event = EVENT_NONE

    def event(self, code):
        self.pending_event |= code

    def word(self, word):
        self.entries.append((self.pending_event, word))
        self.pending_event = EVENT_NONE

    def config(self, address, data, ignored=0):
        self.word(bm.config_word(address, data, ignored))

    def pixel(self, samples):
        self.word(bm.pixel_word(*samples))

    def pixels(self, rows):
        for row in rows:
            for samples in row:
                self.pixel(samples)

    def note(self, text):
        self.notes.append(text)


# ----------------------------------------------------------------------------
# Scenes
# ----------------------------------------------------------------------------

def clip(value):
    return max(-SAMPLE_MAX, min(SAMPLE_MAX, int(round(value))))


def random_pauli(rng, amplitude):
    vector = []
    for _ in range(3):
        magnitude = amplitude * rng.random()
        phase = rng.uniform(-math.pi, math.pi)
        vector += [magnitude * math.cos(phase), magnitude * math.sin(phase)]
    return vector


def smooth_scene(rng, width, height, bright_fraction=0.25, noise=0.15):
    """Bilinear field of random Pauli vectors on a coarse grid, with speckle."""
    step_x, step_y = 16, 4
    grid_w = width // step_x + 2
    grid_h = height // step_y + 2
    grid = []
    for _ in range(grid_h):
        row = []
        for _ in range(grid_w):
            if rng.random() < bright_fraction:
                amplitude = rng.uniform(1200, 2047)
            else:
                amplitude = math.exp(rng.uniform(math.log(40), math.log(1200)))
            row.append(random_pauli(rng, amplitude))
        grid.append(row)

    rows = []
    for y in range(height):
        gy, fy = divmod(y / step_y, 1)
        gy = int(gy)
        row = []
        for x in range(width):
            gx, fx = divmod(x / step_x, 1)
            gx = int(gx)
            samples = []
            for index in range(6):
                top = grid[gy][gx][index] * (1 - fx) + grid[gy][gx + 1][index] * fx
                bottom = grid[gy + 1][gx][index] * (1 - fx) + grid[gy + 1][gx + 1][index] * fx
                value = top * (1 - fy) + bottom * fy
                samples.append(clip(value * (1 + rng.gauss(0, noise)) + rng.gauss(0, 8)))
            row.append(tuple(samples))
        rows.append(row)
    return rows


def uniform_rows(samples, width, height):
    return [[samples] * width for _ in range(height)]


def random_rows(rng, width, height):
    rows = []
    for _ in range(height):
        row = []
        for _ in range(width):
            k1_i = rng.randint(-SAMPLE_MAX, SAMPLE_MAX)
            others = [rng.choice((-2048, rng.randint(-2048, 2047))) if rng.random() < 0.1
                      else rng.randint(-2048, 2047) for _ in range(5)]
            row.append((k1_i, *others))
        rows.append(row)
    return rows


def window_rows(window):
    return [window[5 * row:5 * row + 5] for row in range(5)]


def flat(rows):
    return [samples for row in rows for samples in row]


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def case_workload():
    rng = random.Random(101)
    case = Case('workload')
    case.note('TILE_WIDTH 256, then a smooth random scene of 256 x 16 pixels')
    case.config(bm.ADDR_TILE_WIDTH, 256)
    case.pixels(smooth_scene(rng, 256, 16))
    return case


def case_tiles():
    rng = random.Random(102)
    case = Case('tiles')
    tiles = (
        (5, 5, 10, 'TILE_WIDTH 5, 10 rows'),
        (6, 6, 8, 'TILE_WIDTH 6, 8 rows'),
        (256, 256, 6, 'TILE_WIDTH 256, 6 rows'),
        (0, 5, 6, 'TILE_WIDTH 0 (taken as 5), 6 rows'),
        (4, 5, 5, 'TILE_WIDTH 4 (taken as 5), 5 rows'),
        (300, 256, 5, 'TILE_WIDTH 300 (taken as 256), 5 rows'),
        (0xFE07, 7, 5, 'TILE_WIDTH data 0xFE07 (bits 8:0 give 7), 5 rows'),
    )
    for data, width, height, text in tiles:
        case.note(text)
        case.config(bm.ADDR_TILE_WIDTH, data)
        case.pixels(smooth_scene(rng, width, height))

    case.note('TILE_WIDTH 9 restarted after 5 rows and 4 pixels, then 6 rows')
    case.config(bm.ADDR_TILE_WIDTH, 9)
    rows = smooth_scene(rng, 9, 6)
    case.pixels(rows[:5])
    case.pixels([rows[5][:4]])
    case.config(bm.ADDR_TILE_WIDTH, 9)
    case.pixels(smooth_scene(rng, 9, 6))

    case.note('TILE_WIDTH 8 restarted as 10 after 4 rows and 6 pixels, then 5 rows')
    case.config(bm.ADDR_TILE_WIDTH, 8)
    rows = smooth_scene(rng, 8, 5)
    case.pixels(rows[:4])
    case.pixels([rows[4][:6]])
    case.config(bm.ADDR_TILE_WIDTH, 10)
    case.pixels(smooth_scene(rng, 10, 5))

    case.note('TILE_WIDTH 6 and 7 back to back, then 5 rows of 7')
    case.config(bm.ADDR_TILE_WIDTH, 6)
    case.config(bm.ADDR_TILE_WIDTH, 7)
    case.pixels(smooth_scene(rng, 7, 5))

    case.note('TILE_WIDTH 5 restarted in row 4, the first row that gives results, then 5 rows')
    case.config(bm.ADDR_TILE_WIDTH, 5)
    rows = smooth_scene(rng, 5, 5)
    case.pixels(rows[:4])
    case.pixels([rows[4][:4]])
    case.config(bm.ADDR_TILE_WIDTH, 5)
    case.pixels(smooth_scene(rng, 5, 5))
    return case


def case_config():
    rng = random.Random(103)
    case = Case('config')
    width = 12
    rows = smooth_scene(rng, width, 26, bright_fraction=0.4, noise=0.3)
    case.note('TILE_WIDTH 12, 26 rows, with configuration words between pixels')
    case.config(bm.ADDR_TILE_WIDTH, width)

    # (row, column) -> configuration words placed before that pixel
    writes = {
        (4, 6): [(bm.ADDR_VOL_THRESH, 20 | (140 << 8), 0)],
        (5, 3): [(bm.ADDR_OUT_SCALE, 64, 0)],
        (6, 8): [(bm.ADDR_VOL_THRESH, 0 | (255 << 8), 0),
                 (bm.ADDR_OUT_SCALE, 255, 0),
                 (bm.ADDR_VOL_THRESH, 255 | (0 << 8), 0)],
        (8, 5): [(bm.ADDR_BRANCH_SHIFT, 5, 0)],
        (8, 6): [(bm.ADDR_BRANCH_SHIFT, 7, 0), (bm.ADDR_OUT_SCALE, 0, 0)],
        (9, 4): [(0x04, 0x1234, 0), (0x10, 0xFFFF, 0), (0x7F, 0x0000, 0), (0xFF, 0x8001, 0)],
        (10, 0): [(bm.ADDR_OUT_SCALE, 0xFF20, rng.getrandbits(36))],
        (11, 7): [(bm.ADDR_VOL_THRESH, 0 | (0 << 8), 0)],
        (13, 7): [(bm.ADDR_VOL_THRESH, 255 | (255 << 8), 0), (bm.ADDR_OUT_SCALE, 255, 0)],
        (15, 7): [(bm.ADDR_VOL_THRESH, 0 | (255 << 8), rng.getrandbits(36))],
        (17, 2): [(bm.ADDR_BRANCH_SHIFT, 0xFFFF, rng.getrandbits(36))],
        (18, 9): [(bm.ADDR_OUT_SCALE, 1, 0)],
        (20, 4): [(bm.ADDR_VOL_THRESH, 40 | (101 << 8), 0), (bm.ADDR_OUT_SCALE, 32, 0)],
        (22, 11): [(bm.ADDR_VOL_THRESH, 64 | (64 << 8), 0), (bm.ADDR_OUT_SCALE, 17, 0),
                   (bm.ADDR_BRANCH_SHIFT, 3, 0), (0x80, 0x5555, 0)],
    }
    case.note('VOL_THRESH and OUT_SCALE mid-tile and back to back, BRANCH_SHIFT and unused addresses'
              ' mid-traffic, OUT_SCALE 0, 1, 255, thresholds 0 and 255, ignored bits set')
    for row in range(len(rows)):
        for column in range(width):
            for address, data, ignored in writes.get((row, column), []):
                case.config(address, data, ignored)
            case.pixel(rows[row][column])
    return case


def case_bright(log):
    rng = random.Random(104)
    case = Case('bright')
    case.note('R1 window: k1 = 900, k2 = 1500, k3 = 0 over a 5-pixel tile and an 8 x 8 tile')
    case.config(bm.ADDR_TILE_WIDTH, 5)
    case.pixels(uniform_rows(sweeps.R1_PIXEL, 5, 5))
    case.config(bm.ADDR_TILE_WIDTH, 8)
    case.pixels(uniform_rows(sweeps.R1_PIXEL, 8, 8))

    # one 5x5 tile per divider case reached by the search
    found = sweeps.find_windows(seed=2, log=log)
    for name, window in found.items():
        if window is None:
            case.note('%s: no window found' % name)
            continue
        info = sweeps.model_window(window)[1]
        case.note('%s: divisor %d, n %d, q %d, f %d, %s branch, vm %d' % (
            name, info['divisor'], info['n'], info['q'], info['f'],
            'surface' if info['surface'] else 'double-bounce', info['vm']))
        case.config(bm.ADDR_TILE_WIDTH, 5)
        case.pixels(window_rows(window))

    # rounding steps of the off-diagonal rotation, stacked in one tile so
    # that every fifth row completes one of the chosen windows
    rounding = sweeps.find_rounding_windows(seed=7, count=8)
    case.note('%d windows within 2^-15 LSB of a rounding step of Re or Im T12r, '
              'whose result changes with that rounding' % len(rounding))
    case.config(bm.ADDR_TILE_WIDTH, 5)
    for part, window in rounding:
        case.pixels(window_rows(window))

    # octant boundary, where the arctangent's argument is exactly 1
    octant = sweeps.find_octant_windows(seed=3, count=4)
    case.note('%d uniform windows with |T22 - T33| = 2 |Re T23|, where the quotient saturates' % len(octant))
    case.config(bm.ADDR_TILE_WIDTH, 5)
    for window in octant:
        case.pixels(window_rows(window))

    # full-scale elements, whose transported values reach bit 14
    case.note('full-scale uniform windows: k2 alone, k3 alone, k1 and k2, all three')
    case.config(bm.ADDR_TILE_WIDTH, 5)
    for samples in ((0, 0, 2047, 2047, 0, 0), (0, 0, 0, 0, 2047, -2047),
                    (2047, -2047, 2047, 2047, 0, 0), (2047, 2047, -2047, 2047, 2047, -2047)):
        case.pixels(uniform_rows(samples, 5, 5))

    # largest quotient of a short bright sweep
    best = None
    for _ in range(400):
        window = sweeps.scene_window(rng, bright=True)
        info = sweeps.model_window(window)[1]
        if info['f'] == 0 and (best is None or info['q'] > best[0]):
            best = (info['q'], window)
    case.note('largest quotient of 400 bright random windows: q %d' % best[0])
    case.config(bm.ADDR_TILE_WIDTH, 5)
    case.pixels(window_rows(best[1]))

    case.note('bright random scene, TILE_WIDTH 9, 12 rows')
    case.config(bm.ADDR_TILE_WIDTH, 9)
    rows = []
    for _ in range(12):
        rows.append([sweeps.scene_window(rng, bright=True)[0] for _ in range(9)])
    case.pixels(rows)
    return case


def case_random():
    rng = random.Random(105)
    case = Case('random')
    case.note('fully random samples, -2048 allowed except in k1_i, TILE_WIDTH 7 to 12')
    for width in (7, 12, 9, 10, 8, 11):
        case.config(bm.ADDR_TILE_WIDTH, width)
        case.pixels(random_rows(rng, width, 12))
    return case


def case_resets():
    rng = random.Random(106)
    case = Case('resets')

    case.note('core reset mid-tile, before a TILE_WIDTH write')
    case.config(bm.ADDR_TILE_WIDTH, 10)
    case.config(bm.ADDR_OUT_SCALE, 100)
    rows = smooth_scene(rng, 10, 8)
    case.pixels(rows[:6])
    case.pixels([rows[6][:5]])
    case.event(EVENT_CORE)
    case.config(bm.ADDR_TILE_WIDTH, 8)
    case.pixels(smooth_scene(rng, 8, 6))

    case.note('core reset mid-tile before a pixel: TILE_WIDTH 256 and the reset registers apply')
    case.config(bm.ADDR_VOL_THRESH, 10 | (200 << 8))
    case.config(bm.ADDR_OUT_SCALE, 9)
    rows = smooth_scene(rng, 8, 7)
    case.pixels(rows[:5])
    case.event(EVENT_CORE)
    case.pixels(smooth_scene(rng, 256, 5))

    case.note('formatter reset mid-tile: tile position, registers and line buffer kept')
    case.config(bm.ADDR_TILE_WIDTH, 11)
    case.config(bm.ADDR_OUT_SCALE, 48)
    rows = smooth_scene(rng, 11, 12)
    case.pixels(rows[:7])
    case.pixels([rows[7][:6]])
    case.event(EVENT_FORMATTER)
    case.pixels([rows[7][6:]])
    case.pixels(rows[8:10])
    case.event(EVENT_FORMATTER)
    case.config(bm.ADDR_VOL_THRESH, 30 | (120 << 8))
    case.pixels(rows[10:])

    case.note('formatter reset on the word after an OUT_SCALE write, which still applies')
    case.config(bm.ADDR_OUT_SCALE, 20)
    case.event(EVENT_FORMATTER)
    case.pixels(smooth_scene(rng, 11, 2))

    case.note('both resets mid-tile, then a new tile')
    case.config(bm.ADDR_TILE_WIDTH, 7)
    rows = smooth_scene(rng, 7, 7)
    case.pixels(rows[:6])
    case.event(EVENT_BOTH)
    case.config(bm.ADDR_TILE_WIDTH, 7)
    case.pixels(smooth_scene(rng, 7, 7))

    case.note('resets on consecutive words, and a core reset right after a configuration word')
    case.config(bm.ADDR_TILE_WIDTH, 6)
    rows = smooth_scene(rng, 6, 9)
    case.pixels(rows[:6])
    for code in (EVENT_FORMATTER, EVENT_FORMATTER, EVENT_BOTH):
        case.event(code)
        case.pixel(rows[6][0])
        rows[6] = rows[6][1:]
    case.config(bm.ADDR_OUT_SCALE, 70)
    case.event(EVENT_CORE)
    case.config(bm.ADDR_TILE_WIDTH, 6)
    case.pixels(smooth_scene(rng, 6, 6))
    return case


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

def write_case(case, directory):
    results = bm.run_events(case.entries)
    header = ['// Generated by model/gen_vectors.py from the reference model (model/bpde_model.py).',
              '// Do not edit. Case %s: %d words, %d results.' % (case.name, len(case.entries), len(results))]
    header += ['//   ' + text for text in case.notes]

    with open(os.path.join(directory, case.name + '.in.hex'), 'w') as handle:
        handle.write('\n'.join(header) + '\n')
        handle.write('// First line: word count. Then [75:72] reset event, [71:0] word.\n')
        handle.write('%019x\n' % len(case.entries))
        for event, word in case.entries:
            handle.write('%019x\n' % ((event << 72) | word))

    with open(os.path.join(directory, case.name + '.exp.hex'), 'w') as handle:
        handle.write('\n'.join(header) + '\n')
        handle.write('// First line: result count. Then [91:68] index of the completing word, [67:0] out_data.\n')
        handle.write('%023x\n' % len(results))
        for index, result in results:
            handle.write('%023x\n' % ((index << 68) | result))
    return len(case.entries), len(results)


def main():
    parser = argparse.ArgumentParser(description='Writes the testbench cases')
    parser.add_argument('--out', default=os.path.join('tests', 'cases'))
    parser.add_argument('--quiet', action='store_true')
    args = parser.parse_args()
    log = None if args.quiet else (lambda text: print('  ' + text))

    os.makedirs(args.out, exist_ok=True)
    cases = [case_workload(), case_tiles(), case_config(), case_bright(log), case_random(), case_resets()]
    for case in cases:
        words, results = write_case(case, args.out)
        print('%-10s %6d words %6d results' % (case.name, words, results))


if __name__ == '__main__':
    main()
