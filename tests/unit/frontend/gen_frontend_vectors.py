#!/usr/bin/env python3
# ============================================================================
# gen_frontend_vectors.py: front-end unit vectors from the reference model
# ============================================================================
"""Writes the vectors of the front-end unit testbenches into OUTPUT_DIR:

    port.hex    words with their decoded tag, elements and register values
    slice.hex   elements with their position and expected window sum
    chain.hex   words with the rounded window sums of completing pixels

Elements come from the model's coherency() and rounded sums from its
transport(). Tile position and window sums follow the specification's
sections 5.1 to 5.3. Run from the repository root:

    python3 tests/unit/frontend/gen_frontend_vectors.py OUTPUT_DIR [--seed N]
"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.abspath(os.path.join(os.path.dirname(__file__), '..', '..', '..')))

from model import bpde_model as bm  # noqa: E402

SAMPLE_MAX  = 2047
ELEMENT_MAX = 32736
WINDOW      = 5

# ----------------------------------------------------------------------------
# Tile position and registers
# ----------------------------------------------------------------------------


class Position:
    """Position of the next pixel and the register file."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.width = bm.RESET_TILE_WIDTH
        self.registers = [bm.RESET_THR_LOW, bm.RESET_THR_HIGH, bm.RESET_OUT_SCALE]
        self.restart()

    def restart(self):
        self.row = 0
        self.column = 0

    def complete(self):
        return self.row >= WINDOW - 1 and self.column >= WINDOW - 1

    def write(self, address, data):
        if address == bm.ADDR_TILE_WIDTH:
            self.width = min(max(data & 0x1FF, bm.MIN_TILE_WIDTH), bm.MAX_TILE_WIDTH)
            self.restart()
        elif address == bm.ADDR_VOL_THRESH:
            self.registers[0] = data & 0xFF
            self.registers[1] = (data >> 8) & 0xFF
        elif address == bm.ADDR_OUT_SCALE:
            self.registers[2] = data & 0xFF

    def advance(self):
        self.column += 1
        if self.column == self.width:
            self.column = 0
            self.row += 1


class Window:
    """Window sums over a tile, by the specification's definition."""

    def __init__(self):
        self.rows = {}

    def restart(self):
        self.rows = {}

    def add(self, row, column, elements):
        self.rows.setdefault(row, {})[column] = elements
        self.rows.pop(row - WINDOW, None)

    def sums(self, row, column):
        total = [0] * 9
        for i in range(WINDOW):
            for j in range(WINDOW):
                for k, element in enumerate(self.rows[row - i][column - j]):
                    total[k] += element
        return total


def pack(fields):
    value = 0
    for field, bits in reversed(fields):
        value = (value << bits) | (field & ((1 << bits) - 1))
    return value


# ----------------------------------------------------------------------------
# Word streams
# ----------------------------------------------------------------------------

def random_sample(rng):
    roll = rng.random()
    if roll < 0.05:
        return -2048
    if roll < 0.15:
        return rng.choice((-SAMPLE_MAX, SAMPLE_MAX))
    return rng.randint(-SAMPLE_MAX, SAMPLE_MAX)


def random_pixel(rng):
    samples = [random_sample(rng) for _ in range(6)]
    if samples[0] == -2048:
        samples[0] = -SAMPLE_MAX
    return bm.pixel_word(*samples)


def random_config(rng, width_writes=True):
    roll = rng.random() if width_writes else 0.4 + 0.6 * rng.random()
    ignored = rng.getrandbits(36)
    if roll < 0.4:
        width = rng.choice((0, 4, 5, 6, 7, 9, 255, 256, 257, 300, 511))
        return bm.config_word(bm.ADDR_TILE_WIDTH, width | (rng.getrandbits(7) << 9), ignored)
    if roll < 0.6:
        return bm.config_word(bm.ADDR_VOL_THRESH, rng.getrandbits(16), ignored)
    if roll < 0.8:
        return bm.config_word(bm.ADDR_OUT_SCALE, rng.getrandbits(16), ignored)
    if roll < 0.9:
        return bm.config_word(bm.ADDR_BRANCH_SHIFT, rng.getrandbits(16), ignored)
    return bm.config_word(rng.randint(4, 255), rng.getrandbits(16), ignored)


def small_tile(rng, width, rows, width_writes=True):
    words = [bm.config_word(bm.ADDR_TILE_WIDTH, width)]
    for _ in range(min(max(width, bm.MIN_TILE_WIDTH), bm.MAX_TILE_WIDTH) * rows):
        words.append(random_pixel(rng))
        if rng.random() < 0.02:
            words.append(random_config(rng, width_writes))
    return words


def port_words(rng):
    """Returns (core reset before the word, word) pairs."""
    words = []
    # Widths 4 and 0 are taken as 5
    for width, rows in ((5, 9), (4, 7), (6, 7), (0, 6), (7, 6), (9, 6)):
        words += small_tile(rng, width, rows)
    # Width 300, with ignored high bits, is taken as 256
    words.append(bm.config_word(bm.ADDR_TILE_WIDTH, 0xFE00 | 300))
    words += [random_pixel(rng) for _ in range(300)]
    for _ in range(1200):
        words.append(random_config(rng) if rng.random() < 0.03 else random_pixel(rng))
    entries = [(0, word) for word in words]
    for index in (rng.randint(60, 200), rng.randint(500, 800), rng.randint(1000, 1400)):
        entries[index] = (1, entries[index][1])
    return entries


def chain_words(rng):
    words = []
    for width, rows in ((5, 12), (8, 10), (6, 9), (24, 6)):
        words += small_tile(rng, width, rows, width_writes=False)
    return words


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

def write(path, lines, digits, title):
    with open(path, 'w') as handle:
        handle.write('// %s\n' % title)
        handle.write('// generated by tests/unit/frontend/gen_frontend_vectors.py, do not edit\n')
        handle.write('%0*x\n' % (digits, len(lines)))
        for line in lines:
            handle.write('%0*x\n' % (digits, line))


def port_vectors(rng):
    """word 71:0, elements 215:72, column 223:216 and complete 224 of the
    next pixel position, config 225, registers 249:226 (thr_low, thr_high,
    out_scale after the word), core reset before the word 250."""
    position = Position()
    lines = []
    for reset, word in port_words(rng):
        if reset:
            position.reset()
        tag = [(position.column, 8), (int(position.complete()), 1)]
        if bm.is_config(word):
            position.write(*bm.config_fields(word))
            fields = [(word, 72), (0, 144)] + tag + [(1, 1)]
        else:
            elements = bm.coherency(word)
            fields = [(word, 72)] + [(element, 16) for element in elements] + tag + [(0, 1)]
            position.advance()
        fields += [(register, 8) for register in position.registers] + [(reset, 1)]
        lines.append(pack(fields))
    return lines


def slice_vectors(rng):
    """element 15:0, column 23:16, complete 24, wsum 45:25."""
    lines = []
    tiles = ((5, 10, 'random'), (7, 7, 'max'), (256, 5, 'random'), (6, 8, 'min'), (5, 6, 'signs'))
    for width, rows, kind in tiles:
        window = Window()
        for row in range(rows):
            for column in range(width):
                if kind == 'max':
                    element = ELEMENT_MAX
                elif kind == 'min':
                    element = -ELEMENT_MAX
                elif kind == 'signs':
                    element = rng.choice((-ELEMENT_MAX, ELEMENT_MAX))
                else:
                    element = rng.randint(-ELEMENT_MAX, ELEMENT_MAX)
                window.add(row, column, (element,))
                complete = row >= WINDOW - 1 and column >= WINDOW - 1
                wsum = window.sums(row, column)[0] if complete else 0
                lines.append(pack([(element, 16), (column, 8), (int(complete), 1), (wsum, 21)]))
    return lines


def chain_vectors(rng):
    """word 71:0, rounded window sums 215:72 for a completing pixel,
    complete 216."""
    position = Position()
    window = Window()
    lines = []
    for word in chain_words(rng):
        if bm.is_config(word):
            address, data = bm.config_fields(word)
            position.write(address, data)
            if address == bm.ADDR_TILE_WIDTH:
                window.restart()
            lines.append(pack([(word, 72), (0, 144), (0, 1)]))
            continue
        row, column = position.row, position.column
        window.add(row, column, bm.coherency(word))
        complete = position.complete()
        rounded = [bm.transport(wsum) for wsum in window.sums(row, column)] if complete else [0] * 9
        lines.append(pack([(word, 72)] + [(value, 16) for value in rounded] + [(int(complete), 1)]))
        position.advance()
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('output')
    parser.add_argument('--seed', type=int, default=1)
    args = parser.parse_args()

    os.makedirs(args.output, exist_ok=True)
    rng = random.Random(args.seed)
    write(os.path.join(args.output, 'port.hex'), port_vectors(rng), 63, 'input port and coherency')
    write(os.path.join(args.output, 'slice.hex'), slice_vectors(rng), 12, 'window slice')
    write(os.path.join(args.output, 'chain.hex'), chain_vectors(rng), 55, 'front end to deorientation')


if __name__ == '__main__':
    main()
