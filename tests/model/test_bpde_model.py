# ============================================================================
# test_bpde_model.py: reference model against hand-worked values
# ============================================================================

import random

import pytest

from model import bpde_model as bm


def run_tile(width, rows, engine=None):
    engine = engine or bm.Engine()
    engine.step(bm.config_word(bm.ADDR_TILE_WIDTH, width))
    results = []
    for row in rows:
        for samples in row:
            result = engine.step(bm.pixel_word(*samples))
            if result is not None:
                results.append(result)
    return results


def single_window(pixels):
    rows = [pixels[5 * row:5 * row + 5] for row in range(5)]
    results = run_tile(5, rows)
    assert len(results) == 1
    return bm.unpack_result(results[0])


# ----------------------------------------------------------------------------
# Word formats and element scaling
# ----------------------------------------------------------------------------

def test_config_marker_and_saturated_samples():
    assert bm.is_config(bm.config_word(bm.ADDR_OUT_SCALE, 7))
    word = bm.pixel_word(-2047, -2048, -2048, -2048, -2048, -2048)
    assert not bm.is_config(word)
    assert bm.pixel_samples(word) == (-2047,) * 6
    assert bm.coherency(word) == bm.coherency(bm.pixel_word(*(-2047,) * 6))


def test_element_range():
    # t11 = 2 * 2047^2 = 8,380,418 scales to 32,736
    elements = bm.coherency(bm.pixel_word(2047, -2047, 2047, 2047, 0, 0))
    assert elements[0] == 32736
    assert elements[4] == (-8380418 + 128) >> 8 == -32736


def test_transport_rounding():
    assert [bm.transport(v) for v in (15, 16, -16, -17, 47, 48)] == [0, 1, 0, -1, 1, 2]
    assert bm.transport(25 * 32736) == 25575
    assert bm.transport(-25 * 32736) == -25575


# ----------------------------------------------------------------------------
# Division table
# ----------------------------------------------------------------------------

@pytest.mark.parametrize('n, divisor, expected', [
    (12345, 0, (0, 1)),
    (12345, -3, (0, 1)),
    (0, 0, (0, 1)),
    (0, 5, (0, 0)),
    (10, 3, (3, 0)),
    (7 * 65536, 7, (65535, 1)),
    (7 * 65536 - 1, 7, (65535, 0)),
    (65535, 1, (65535, 0)),
    (65536, 1, (65535, 1)),
    (32767 * 1000, 1000, (32767, 0)),
    (32768 * 1000 + 999, 1000, (32768, 0)),
    (43690 * 977, 977, (43690, 0)),
    (43691 * 977, 977, (43691, 0)),
    (50000000, 1000, (50000, 0)),
])
def test_divide(n, divisor, expected):
    assert bm.divide(n, divisor) == expected


# ----------------------------------------------------------------------------
# Known windows
# ----------------------------------------------------------------------------

def test_r1_window():
    # elements 3164, 8789, 5273; sums x25 rounded to 2472, 6866, 4120
    # q = 4120^2 // 6866 = 2472, so ps = 2472 - 2472 = 0 and pd = 6866 + 2472
    ps, pd, pv, pc, branch = single_window([(900, 0, 1500, 0, 0, 0)] * 25)
    assert (ps, pd, pv, pc) == (0, 9338, 0, 0)
    assert branch == 1


def test_pure_surface():
    # t11 = (1,000,000 + 128) >> 8 = 3906, window 97,650 rounds to 3052
    assert single_window([(1000, 0, 0, 0, 0, 0)] * 25) == (3052, 0, 0, 0, 0b0110)


def test_pure_dihedral():
    assert single_window([(0, 0, 1000, 0, 0, 0)] * 25) == (0, 3052, 0, 0, 0b0010)


def test_pure_volume():
    # T11 : T22 : T33 = 2 : 1 : 1 gives m = 1221, 610, 610, pv = 2440,
    # s = 1221 - 1220 = 1, d = 0 and c0 = 1 (surface branch, q = 0)
    pixels = ([(1000, 0, 0, 0, 0, 0)] * 10 + [(0, 0, 1000, 0, 0, 0)] * 5
              + [(0, 0, 0, 0, 1000, 0)] * 5 + [(0, 0, 0, 0, 0, 0)] * 5)
    assert single_window(pixels) == (1, 0, 2440, 0, 0b0110)


def test_solver_faint_helix_divisor_zero():
    # t11 = 0, t22r = 1, t33r = 0, Im T23 = -1: surface branch with s = 0
    result, info = bm.solver(0, 1, 0, 0, 0, -1, 40, 101, 32)
    assert info['surface'] and info['divisor'] == 0
    assert bm.unpack_result(result) == (0, 0, 0, 2, 0b1110)


def test_solver_scaling_and_clamp():
    result, _ = bm.solver(3052, 0, 0, 0, 0, 0, 40, 101, 255)
    assert bm.unpack_result(result)[0] == (3052 * 255) >> 5
    result, _ = bm.solver(25575, 0, 0, 0, 0, 0, 40, 101, 255)
    assert bm.unpack_result(result)[0] == 65535
    result, _ = bm.solver(3052, 0, 0, 0, 0, 0, 40, 101, 0)
    assert bm.unpack_result(result)[:4] == (0, 0, 0, 0)


# ----------------------------------------------------------------------------
# Tiles, configuration and resets
# ----------------------------------------------------------------------------

def random_rows(rng, width, height, amplitude=1500):
    return [[tuple(rng.randint(-amplitude, amplitude) for _ in range(6)) for _ in range(width)]
            for _ in range(height)]


@pytest.mark.parametrize('data, width, height', [
    (5, 5, 5), (5, 5, 10), (6, 6, 4), (7, 7, 9), (256, 256, 6),
    (0, 5, 7), (4, 5, 6), (300, 256, 5), (0x1FF, 256, 5), (0x205, 5, 8),
])
def test_edge_rule_count(data, width, height):
    rng = random.Random(data + height)
    results = run_tile(data, random_rows(rng, width, height))
    assert len(results) == max(0, width - 4) * max(0, height - 4)


def test_line_buffer_matches_window_history():
    rng = random.Random(7)
    width, height = 9, 8
    rows = random_rows(rng, width, height, 2047)
    engine = bm.Engine()
    results = run_tile(width, rows, engine)
    expected = []
    for r in range(4, height):
        for c in range(4, width):
            words = [bm.pixel_word(*rows[r - i][c - j]) for i in range(5) for j in range(5)]
            expected.append(bm.decompose(bm.window_sums(words))[0])
    assert results == expected


def test_configuration_applies_from_next_word():
    rng = random.Random(11)
    rows = random_rows(rng, 6, 5)
    plain = run_tile(6, rows)
    scaled = bm.Engine()
    scaled.step(bm.config_word(bm.ADDR_OUT_SCALE, 64))
    doubled = run_tile(6, rows, scaled)

    # OUT_SCALE written between the two completing pixels
    engine = bm.Engine()
    engine.step(bm.config_word(bm.ADDR_TILE_WIDTH, 6))
    results = []
    for row_index, row in enumerate(rows):
        for column, samples in enumerate(row):
            if (row_index, column) == (4, 5):
                assert engine.step(bm.config_word(bm.ADDR_OUT_SCALE, 64)) is None
            result = engine.step(bm.pixel_word(*samples))
            if result is not None:
                results.append(result)
    assert results == [plain[0], doubled[1]]
    assert plain[1] != doubled[1]


def test_reserved_and_unused_addresses_have_no_effect():
    rng = random.Random(13)
    rows = random_rows(rng, 7, 6)
    plain = run_tile(7, rows)
    engine = bm.Engine()
    engine.step(bm.config_word(bm.ADDR_TILE_WIDTH, 7))
    results = []
    for row in rows:
        for samples in row:
            for address in (bm.ADDR_BRANCH_SHIFT, 0x04, 0xFF):
                assert engine.step(bm.config_word(address, 0xFFFF, 0xFFFFFFFFF)) is None
            result = engine.step(bm.pixel_word(*samples))
            if result is not None:
                results.append(result)
    assert results == plain


def test_core_reset_restores_registers_and_position():
    rng = random.Random(17)
    engine = bm.Engine()
    engine.step(bm.config_word(bm.ADDR_TILE_WIDTH, 9))
    engine.step(bm.config_word(bm.ADDR_VOL_THRESH, 0xFFFF))
    engine.step(bm.config_word(bm.ADDR_OUT_SCALE, 3))
    run_tile(9, random_rows(rng, 9, 3), engine)
    engine.reset_core()
    assert (engine.tile_width, engine.thr_low, engine.thr_high, engine.out_scale) == (256, 40, 101, 32)
    assert (engine.row, engine.column) == (0, 0)
