diff --git a/tests/model/test_bpde_model.py b/tests/model/test_bpde_model.py
index e3b0b98..b504a7e 100644
--- a/tests/model/test_bpde_model.py
+++ b/tests/model/test_bpde_model.py
@@ -100,10 +100,22 @@ def test_pure_dihedral():
 
 def test_pure_volume():
     # T11 : T22 : T33 = 2 : 1 : 1 gives m = 1221, 610, 610, pv = 2440,
-    # s = 1221 - 1220 = 1, d = 0 and c0 = 1 (surface branch, q = 0)
+    # s = 1221 - 1220 = 1, d = 0, c0 = 1 and tp = 2441. c0 <= 2441 >> 7 = 19
+    # takes double bounce with d = 0, so q = 0, f = 1 and ps = s - q = 1.
     pixels = ([(1000, 0, 0, 0, 0, 0)] * 10 + [(0, 0, 1000, 0, 0, 0)] * 5
               + [(0, 0, 0, 0, 1000, 0)] * 5 + [(0, 0, 0, 0, 0, 0)] * 5)
-    assert single_window(pixels) == (1, 0, 2440, 0, 0b0110)
+    assert single_window(pixels) == (1, 0, 2440, 0, 0b1010)
+
+
+def test_negative_divisor_window():
+    # 13 pixels of rounded (t22, t33, |t23_im|) = (165, 166, 166) and 12 of
+    # (166, 165, 166) give t22r = t33r = 129 and a = 130. base = -1, so
+    # pvc = 0 and d = 129 - 130 = -1, and c0 = 2 <= 258 >> 7 takes double
+    # bounce: q = 0, f = 1 and pdb = -1 clamps to 0.
+    pixels = [(0, 0, 31, 203, -204, 31)] * 13 + [(0, 0, 31, 204, -203, 31)] * 12
+    assert single_window(pixels) == (0, 0, 0, 260, 0b1010)
+    _, info = bm.decompose(bm.window_sums([bm.pixel_word(*samples) for samples in pixels]))
+    assert (info['c0'], info['tp'], info['divisor']) == (2, 258, -1)
 
 
 def test_solver_faint_helix_divisor_zero():
@@ -122,6 +134,53 @@ def test_solver_scaling_and_clamp():
     assert bm.unpack_result(result)[:4] == (0, 0, 0, 0)
 
 
+# ----------------------------------------------------------------------------
+# Branch threshold
+# ----------------------------------------------------------------------------
+
+def shifted_window(shift_data, pixels):
+    rows = [pixels[5 * row:5 * row + 5] for row in range(5)]
+    engine = bm.Engine()
+    engine.step(bm.config_word(bm.ADDR_BRANCH_SHIFT, shift_data))
+    results = run_tile(5, rows, engine)
+    assert len(results) == 1
+    return bm.unpack_result(results[0])
+
+
+def test_branch_shift_zero_and_seven():
+    # t11 = 3052 alone gives c0 = tp = 3052: surface above 3052 >> 7 = 23,
+    # double bounce at shift 0 with d = 0, q = 0, f = 1 and ps = s
+    pixels = [(1000, 0, 0, 0, 0, 0)] * 25
+    assert shifted_window(7, pixels) == (3052, 0, 0, 0, 0b0110)
+    assert shifted_window(0, pixels) == (3052, 0, 0, 0, 0b1010)
+
+    # only data bits 2:0 are taken
+    assert shifted_window(0xFFF8, pixels) == (3052, 0, 0, 0, 0b1010)
+    assert shifted_window(0x0007, pixels) == single_window(pixels)
+
+
+# t22r = 600, t33r = 100 and a = 0 give vm 2, pvc = 400, d = 500,
+# c0 = t11 - 700 and tp = t11 + 700, and Im T12r = 100 gives n = 10,000.
+# At shift 0, where c0 - tp = 2 (a - t22r - t33r) is even, the nearest value
+# above tp is tp + 2, so a takes the place of t11.
+@pytest.mark.parametrize('shift, t11, t23_im, c0, threshold, expected', [
+    (7, 711, 0, 11, 11, (511 - 20, 500 + 20, 400, 0, 0b0010)),
+    (7, 712, 0, 12, 11, (512 + 19, 500 - 19, 400, 0, 0b0110)),
+    (3, 900, 0, 200, 200, (700 - 20, 500 + 20, 400, 0, 0b0010)),
+    (3, 901, 0, 201, 200, (701 + 14, 500 - 14, 400, 0, 0b0110)),
+    (0, 800, -700, 1500, 1500, (800, 0, 0, 1400, 0b1010)),
+    (0, 800, -701, 1502, 1500, (800, 0, 0, 1402, 0b0110)),
+])
+def test_branch_threshold_boundary(shift, t11, t23_im, c0, threshold, expected):
+    if shift == 0:
+        t22r, t33r, t12r_im = 700, 0, 0
+    else:
+        t22r, t33r, t12r_im = 600, 100, 100
+    result, info = bm.solver(t11, t22r, t33r, 0, t12r_im, t23_im, 40, 101, 32, shift)
+    assert (info['c0'], info['tp'] >> shift) == (c0, threshold)
+    assert bm.unpack_result(result) == expected
+
+
 # ----------------------------------------------------------------------------
 # Tiles, configuration and resets
 # ----------------------------------------------------------------------------
@@ -178,7 +237,7 @@ def test_configuration_applies_from_next_word():
     assert plain[1] != doubled[1]
 
 
-def test_reserved_and_unused_addresses_have_no_effect():
+def test_unused_addresses_have_no_effect():
     rng = random.Random(13)
     rows = random_rows(rng, 7, 6)
     plain = run_tile(7, rows)
@@ -187,7 +246,7 @@ def test_reserved_and_unused_addresses_have_no_effect():
     results = []
     for row in rows:
         for samples in row:
-            for address in (bm.ADDR_BRANCH_SHIFT, 0x04, 0xFF):
+            for address in (0x04, 0x83, 0x0B, 0xFF):
                 assert engine.step(bm.config_word(address, 0xFFFF, 0xFFFFFFFFF)) is None
             result = engine.step(bm.pixel_word(*samples))
             if result is not None:
@@ -201,7 +260,79 @@ def test_core_reset_restores_registers_and_position():
     engine.step(bm.config_word(bm.ADDR_TILE_WIDTH, 9))
     engine.step(bm.config_word(bm.ADDR_VOL_THRESH, 0xFFFF))
     engine.step(bm.config_word(bm.ADDR_OUT_SCALE, 3))
+    engine.step(bm.config_word(bm.ADDR_BRANCH_SHIFT, 2))
     run_tile(9, random_rows(rng, 9, 3), engine)
     engine.reset_core()
     assert (engine.tile_width, engine.thr_low, engine.thr_high, engine.out_scale) == (256, 40, 101, 32)
+    assert engine.branch_shift == 7
     assert (engine.row, engine.column) == (0, 0)
+
+
+# ----------------------------------------------------------------------------
+# BRANCH_SHIFT register
+# ----------------------------------------------------------------------------
+
+# Windows of a strong k1 with small k2 and k3 take double bounce at
+# shift 0 and surface at shift 7
+def surface_rows(rng, width, height):
+    rows = []
+    for _ in range(height):
+        row = []
+        for _ in range(width):
+            k1 = [rng.randint(700, 1000), rng.randint(-300, 300)]
+            others = [rng.randint(-40, 40) for _ in range(4)]
+            row.append(tuple(k1 + others))
+        rows.append(row)
+    return rows
+
+
+def branch_bits(results):
+    return [bm.unpack_result(result)[4] & 0b0100 for result in results]
+
+
+def test_branch_shift_reset_value():
+    assert bm.Engine().branch_shift == bm.RESET_BRANCH_SHIFT == 7
+    rows = surface_rows(random.Random(19), 7, 7)
+    written = bm.Engine()
+    written.step(bm.config_word(bm.ADDR_BRANCH_SHIFT, 7))
+    plain = run_tile(7, rows)
+    assert plain == run_tile(7, rows, written)
+    assert branch_bits(plain) == [0b0100] * 9
+
+
+def test_branch_shift_formatter_reset_keeps_field():
+    # event 2 is a formatter reset on the first pixel, event 1 a core reset
+    rows = surface_rows(random.Random(23), 5, 5)
+    words = [bm.pixel_word(*samples) for row in rows for samples in row]
+    entries = [(0, bm.config_word(bm.ADDR_BRANCH_SHIFT, 0)), (0, bm.config_word(bm.ADDR_TILE_WIDTH, 5))]
+    entries += [(0, word) for word in words]
+    kept = bm.run_events(entries[:2] + [(2, words[0])] + entries[3:])
+    cleared = bm.run_events(entries[:2] + [(1, bm.config_word(bm.ADDR_TILE_WIDTH, 5))] + entries[2:])
+    assert branch_bits([result for _, result in kept]) == [0]
+    assert branch_bits([result for _, result in cleared]) == [0b0100]
+
+
+def test_branch_shift_write_mid_tile():
+    # BRANCH_SHIFT 0 written between the second and third completing pixels.
+    # The tile goes on at its position, the first two windows keep shift 7
+    # and the last two take shift 0.
+    rows = surface_rows(random.Random(29), 6, 6)
+    seven = run_tile(6, rows)
+    zero_engine = bm.Engine()
+    zero_engine.step(bm.config_word(bm.ADDR_BRANCH_SHIFT, 0))
+    zero = run_tile(6, rows, zero_engine)
+    assert branch_bits(seven) == [0b0100] * 4
+    assert branch_bits(zero) == [0] * 4
+
+    engine = bm.Engine()
+    engine.step(bm.config_word(bm.ADDR_TILE_WIDTH, 6))
+    results = []
+    for row_index, row in enumerate(rows):
+        for column, samples in enumerate(row):
+            if (row_index, column) == (5, 4):
+                assert engine.step(bm.config_word(bm.ADDR_BRANCH_SHIFT, 0)) is None
+                assert (engine.row, engine.column) == (5, 4)
+            result = engine.step(bm.pixel_word(*samples))
+            if result is not None:
+                results.append(result)
+    assert results == seven[:2] + zero[2:]
