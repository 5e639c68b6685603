diff --git a/model/bpde_model.py b/model/bpde_model.py
index 9022fd4..278e05c 100644
--- a/model/bpde_model.py
+++ b/model/bpde_model.py
@@ -20,6 +20,7 @@ RESET_TILE_WIDTH  = 256
 RESET_THR_LOW     = 40
 RESET_THR_HIGH    = 101
 RESET_OUT_SCALE   = 32
+RESET_BRANCH_SHIFT = 7
 
 MIN_TILE_WIDTH    = 5
 MAX_TILE_WIDTH    = 256
@@ -123,7 +124,8 @@ def scale_power(power, out_scale):
     return min((power * out_scale) >> 5, POWER_MAX)
 
 
-def solver(t11, t22r, t33r, t12r_re, t12r_im, t23_im, thr_low, thr_high, out_scale):
+def solver(t11, t22r, t33r, t12r_re, t12r_im, t23_im, thr_low, thr_high, out_scale,
+           branch_shift=RESET_BRANCH_SHIFT):
     # helix and volume model
     a = abs(t23_im)
     pc = 2 * a
@@ -160,7 +162,8 @@ def solver(t11, t22r, t33r, t12r_re, t12r_im, t23_im, thr_low, thr_high, out_sca
     n = cre * cre + cim * cim
 
     # branch and division
-    surface = c0 > 0
+    threshold = tp >> branch_shift
+    surface = c0 > threshold
     divisor = s if surface else d
     q, f = divide(n, divisor)
     if surface:
@@ -176,16 +179,18 @@ def solver(t11, t22r, t33r, t12r_re, t12r_im, t23_im, thr_low, thr_high, out_sca
            scale_power(pvc, out_scale), scale_power(pc, out_scale))
     result = pack_result(*out, branch)
     intermediates = dict(a=a, pc=pc, hh2=hh2, vv2=vv2, vm=vm, base=base, pv=pv, pvc=pvc,
-                         s=s, d=d, cre=cre, cim=cim, tp=tp, c0=c0, n=n, surface=surface,
-                         divisor=divisor, q=q, f=f, ps=ps, pdb=pdb, branch=branch, out=out)
+                         s=s, d=d, cre=cre, cim=cim, tp=tp, c0=c0, n=n, threshold=threshold,
+                         surface=surface, divisor=divisor, q=q, f=f, ps=ps, pdb=pdb, branch=branch,
+                         out=out)
     return result, intermediates
 
 
-def decompose(wsums, thr_low=RESET_THR_LOW, thr_high=RESET_THR_HIGH, out_scale=RESET_OUT_SCALE):
+def decompose(wsums, thr_low=RESET_THR_LOW, thr_high=RESET_THR_HIGH, out_scale=RESET_OUT_SCALE,
+              branch_shift=RESET_BRANCH_SHIFT):
     """Window sums to result, with the deorientation and solver intermediates."""
     m = tuple(transport(wsum) for wsum in wsums)
     rotated = deorient(*m)
-    result, intermediates = solver(*rotated, thr_low, thr_high, out_scale)
+    result, intermediates = solver(*rotated, thr_low, thr_high, out_scale, branch_shift)
     intermediates['m'] = m
     intermediates['rotated'] = rotated
     return result, intermediates
@@ -216,6 +221,7 @@ class Engine:
         self.thr_low = RESET_THR_LOW
         self.thr_high = RESET_THR_HIGH
         self.out_scale = RESET_OUT_SCALE
+        self.branch_shift = RESET_BRANCH_SHIFT
         self.row = 0
         self.column = 0
         self.column_sums = [[0] * WINDOW for _ in ELEMENTS]
@@ -232,6 +238,8 @@ class Engine:
             self.thr_high = (data >> 8) & 0xFF
         elif address == ADDR_OUT_SCALE:
             self.out_scale = data & 0xFF
+        elif address == ADDR_BRANCH_SHIFT:
+            self.branch_shift = data & 0x7
 
     def step(self, word):
         self.last = None
@@ -262,7 +270,8 @@ class Engine:
         if row < STORED_ROWS or column < STORED_ROWS:
             return None
         wsums = tuple(signed(sum(history), 21) for history in self.column_sums)
-        result, intermediates = decompose(wsums, self.thr_low, self.thr_high, self.out_scale)
+        result, intermediates = decompose(wsums, self.thr_low, self.thr_high, self.out_scale,
+                                          self.branch_shift)
         intermediates['wsums'] = wsums
         intermediates['position'] = (row - 2, column - 2)
         self.last = intermediates
diff --git a/model/gen_vectors.py b/model/gen_vectors.py
index 0fee237..43bfecf 100644
--- a/model/gen_vectors.py
+++ b/model/gen_vectors.py
@@ -363,13 +363,225 @@ def case_resets():
     return case
 
 
+# ----------------------------------------------------------------------------
+# Branch rule of the changed revision
+# ----------------------------------------------------------------------------
+
+def window_margin(window, shift):
+    info = sweeps.model_window(window)[1]
+    threshold = info['tp'] >> shift
+    return info['c0'] - threshold, threshold
+
+
+def rule_windows(rng, shift):
+    """Uniform windows with c0 one below, equal to and one above tp >> shift.
+
+    k2 and k3 stay fixed while |k1| rises, so c0 - (tp >> shift) grows in
+    steps of about one LSB. The threshold is kept at 2 or more, so that a
+    window one below it still has c0 > 0 and changes branch against the
+    base rule.
+    """
+    found = {}
+    while len(found) < 3:
+        amplitude = math.exp(rng.uniform(math.log(20), math.log(1500)))
+        others = [clip(value) for value in random_pauli(rng, amplitude)[2:]]
+        phase = rng.uniform(-math.pi, math.pi)
+        for magnitude in range(SAMPLE_MAX + 1):
+            samples = (clip(magnitude * math.cos(phase)), clip(magnitude * math.sin(phase)),
+                       *others)
+            window = [samples] * 25
+            margin, threshold = window_margin(window, shift)
+            if margin > 1:
+                break
+            if margin >= -1 and threshold >= 2 and margin not in found:
+                found[margin] = window
+    return [found[margin] for margin in (-1, 0, 1)]
+
+
+def rule_windows_shift_zero(rng):
+    """c0 - tp is 2 (|t23_im| - t22r - t33r), always even, and no uniform
+    window makes it positive. The nearest cases are 2 below, equal and 2
+    above. The last needs 13 pixels with rounded (t22, t33, t23_im) of
+    (0, 1, -1) and 12 with (1, 0, -1), whose transported t22 and t33 round
+    to 0 while t23_im rounds to -1.
+    """
+    k1 = (clip(rng.uniform(300, 1500)), clip(rng.uniform(-1500, 1500)))
+    below = None
+    for value in range(1, 64):
+        window = [k1 + (value, 0, 0, 0)] * 25
+        if window_margin(window, 0)[0] == -2:
+            below = window
+            break
+    equal = [k1 + (0, 0, 0, 0)] * 25
+    above = [k1 + (11, 0, 0, 12)] * 13 + [k1 + (12, 0, 0, 11)] * 12
+    return [below, equal, above]
+
+
+def sensitive_scene(rng, width, height, low_shift, high_shift):
+    """Smooth scene whose every window takes double bounce at low_shift and
+    surface at high_shift, so that each result shows which value it used."""
+    while True:
+        rows = []
+        scale = rng.uniform(600, 1200)
+        for _ in range(height):
+            row = []
+            for _ in range(width):
+                magnitude = scale * rng.uniform(0.95, 1.05)
+                phase = rng.uniform(-math.pi, math.pi)
+                k1 = [magnitude * math.cos(phase), magnitude * math.sin(phase)]
+                magnitude /= rng.uniform(1.30, 1.42)
+                phase = rng.uniform(-math.pi, math.pi)
+                k2 = [magnitude * math.cos(phase), magnitude * math.sin(phase)]
+                k3 = random_pauli(rng, 40)[4:]
+                row.append(tuple(clip(value) for value in k1 + k2 + k3))
+            rows.append(row)
+        engine = bm.Engine()
+        engine.step(bm.config_word(bm.ADDR_TILE_WIDTH, width))
+        good = True
+        for samples in flat(rows):
+            engine.step(bm.pixel_word(*samples))
+            if engine.last is not None:
+                c0, tp = engine.last['c0'], engine.last['tp']
+                good = good and (tp >> high_shift) < c0 <= (tp >> low_shift)
+        if good:
+            return rows
+
+
+def negative_divisor_window():
+    """Window that the changed rule sends to double bounce with d = -1.
+
+    k1 is 0 and k3 is close to j k2, so that |t23_im| is close to t22 and
+    t33. 13 pixels round to (t22, t33, |t23_im|) = (m, m + 1, m + 1) and 12
+    to (m + 1, m, m + 1), and Re t23 rounds to 0. The transported sums can
+    then give t22r = t33r = t with a = t + 1, so that base < 0, pvc = 0 and
+    d = t22r - a = -1, while c0 = 2 <= tp >> 7. The base rule takes surface
+    there (c0 > 0), so only the changed revision reaches a negative divisor.
+    """
+    for m in range(128, 256):
+        kinds = {}
+        root = math.isqrt(256 * m)
+        for q2 in range(root - 2, root + 3):
+            for i2 in range(32):
+                for step_i in range(-3, 4):
+                    for step_q in range(-3, 4):
+                        samples = (0, 0, i2, q2, step_i - q2, i2 + step_q)
+                        element = [bm.scale_element(raw) for raw in bm.coherency_raw(samples)]
+                        if element[7] == 0 and element[8] == -(m + 1):
+                            kinds.setdefault((element[1], element[2]), samples)
+        if (m, m + 1) in kinds and (m + 1, m) in kinds:
+            window = [kinds[(m, m + 1)]] * 13 + [kinds[(m + 1, m)]] * 12
+            info = sweeps.model_window(window)[1]
+            if info['divisor'] < 0 and not info['surface']:
+                return window
+    raise RuntimeError('no window with a negative divisor')
+
+
+def case_branch_shift():
+    rng = random.Random(107)
+    case = Case('branch_shift')
+
+    # rule at every shift, each window in its own 5-pixel tile
+    case.note('BRANCH_SHIFT 0 to 7, uniform windows with c0 = (tp >> shift) - 1, + 0 and + 1;'
+              ' at shift 0, where c0 - tp is even, c0 = tp - 2, tp and tp + 2')
+    for shift in range(8):
+        windows = rule_windows_shift_zero(rng) if shift == 0 else rule_windows(rng, shift)
+        case.config(bm.ADDR_BRANCH_SHIFT, shift)
+        for window in windows:
+            info = sweeps.model_window(window)[1]
+            case.note('  shift %d: c0 %d, tp %d, tp >> shift %d' % (
+                shift, info['c0'], info['tp'], info['tp'] >> shift))
+            case.config(bm.ADDR_TILE_WIDTH, 5)
+            case.pixels(window_rows(window))
+
+    # writes in mid-traffic: every window flips between shift 1 and 2 or more
+    width = 12
+    rows = sensitive_scene(rng, width, 12, 1, 2)
+    writes = {
+        (5, 6): [(bm.ADDR_BRANCH_SHIFT, 1, 0)],
+        (6, 9): [(bm.ADDR_BRANCH_SHIFT, 0xABC3, rng.getrandbits(36))],
+        (7, 10): [(bm.ADDR_BRANCH_SHIFT, 2, 0), (bm.ADDR_BRANCH_SHIFT, 0, 0)],
+        (8, 5): [(0x83, 7, 0), (0x0B, 7, 0), (0x13, 6, 0)],
+        (9, 2): [(bm.ADDR_BRANCH_SHIFT, 0xFFFE, 0)],
+        (10, 7): [(bm.ADDR_OUT_SCALE, 40, 0), (bm.ADDR_BRANCH_SHIFT, 1, 0)],
+    }
+    case.note('TILE_WIDTH 12, 12 rows, every window double bounce at shift 0 or 1 and surface'
+              ' at 2 to 7: BRANCH_SHIFT 7 to 1, 3 (data 0xABC3), 2 and 0 back to back,'
+              ' addresses 0x83, 0x0B and 0x13 (no effect), 6 (data 0xFFFE), 1 after OUT_SCALE')
+    case.config(bm.ADDR_BRANCH_SHIFT, 7)
+    case.config(bm.ADDR_TILE_WIDTH, width)
+    for row in range(len(rows)):
+        for column in range(width):
+            for address, data, ignored in writes.get((row, column), []):
+                case.config(address, data, ignored)
+            case.pixel(rows[row][column])
+
+    # resets with the field away from its reset value
+    width = 9
+    case.note('BRANCH_SHIFT 1, then core reset mid-tile: reset value 7 applies')
+    case.config(bm.ADDR_OUT_SCALE, 32)
+    case.config(bm.ADDR_BRANCH_SHIFT, 1)
+    case.config(bm.ADDR_TILE_WIDTH, width)
+    rows = sensitive_scene(rng, width, 8, 1, 2)
+    case.pixels(rows[:6])
+    case.pixels([rows[6][:5]])
+    case.event(EVENT_CORE)
+    case.config(bm.ADDR_TILE_WIDTH, width)
+    case.pixels(sensitive_scene(rng, width, 6, 1, 2))
+
+    case.note('BRANCH_SHIFT 1, then formatter reset mid-tile: the field is kept')
+    case.config(bm.ADDR_BRANCH_SHIFT, 1)
+    rows = sensitive_scene(rng, width, 12, 1, 2)
+    case.config(bm.ADDR_TILE_WIDTH, width)
+    case.pixels(rows[:6])
+    case.pixels([rows[6][:4]])
+    case.event(EVENT_FORMATTER)
+    case.pixels([rows[6][4:]])
+    case.pixels(rows[7:])
+
+    case.note('BRANCH_SHIFT 2 written on the word before a formatter reset, which still applies')
+    case.config(bm.ADDR_BRANCH_SHIFT, 1)
+    rows = sensitive_scene(rng, width, 8, 1, 2)
+    case.config(bm.ADDR_TILE_WIDTH, width)
+    case.pixels(rows[:5])
+    case.config(bm.ADDR_BRANCH_SHIFT, 2)
+    case.event(EVENT_FORMATTER)
+    case.pixels(rows[5:])
+
+    case.note('BRANCH_SHIFT 0, then both resets mid-tile: reset value 7 applies')
+    case.config(bm.ADDR_BRANCH_SHIFT, 0)
+    rows = sensitive_scene(rng, width, 7, 1, 2)
+    case.config(bm.ADDR_TILE_WIDTH, width)
+    case.pixels(rows[:6])
+    case.event(EVENT_BOTH)
+    case.config(bm.ADDR_TILE_WIDTH, width)
+    case.pixels(sensitive_scene(rng, width, 6, 1, 2))
+
+    case.note('BRANCH_SHIFT 1 and a core reset on the next word, during the drain')
+    case.config(bm.ADDR_BRANCH_SHIFT, 1)
+    case.event(EVENT_CORE)
+    case.config(bm.ADDR_TILE_WIDTH, width)
+    case.pixels(sensitive_scene(rng, width, 6, 1, 2))
+
+    # negative divisor, reached only under the changed rule
+    window = negative_divisor_window()
+    info = sweeps.model_window(window)[1]
+    case.note('negative divisor at BRANCH_SHIFT 7: t22r %d, t33r %d, a %d, c0 %d, tp %d,'
+              ' d %d, double bounce at every shift' % (
+                  info['rotated'][1], info['rotated'][2], info['a'], info['c0'], info['tp'],
+                  info['d']))
+    case.config(bm.ADDR_TILE_WIDTH, 5)
+    case.pixels(window_rows(window))
+    return case
+
+
 # ----------------------------------------------------------------------------
 # Files
 # ----------------------------------------------------------------------------
 
 def write_case(case, directory):
     results = bm.run_events(case.entries)
-    header = ['// Generated by model/gen_vectors.py from the reference model (model/bpde_model.py).',
+    header = ['// Generated by model/gen_vectors.py from the reference model (model/bpde_model.py)',
+              '// of the changed revision bedstraw_pde-eco (eco/model.patch applied) by make eco-vectors.',
               '// Do not edit. Case %s: %d words, %d results.' % (case.name, len(case.entries), len(results))]
     header += ['//   ' + text for text in case.notes]
 
@@ -391,16 +603,17 @@ def write_case(case, directory):
 
 def main():
     parser = argparse.ArgumentParser(description='Writes the testbench cases')
-    parser.add_argument('--out', default=os.path.join('tests', 'cases'))
+    parser.add_argument('--out', default=os.path.join('tests', 'cases', 'eco'))
     parser.add_argument('--quiet', action='store_true')
     args = parser.parse_args()
     log = None if args.quiet else (lambda text: print('  ' + text))
 
     os.makedirs(args.out, exist_ok=True)
-    cases = [case_workload(), case_tiles(), case_config(), case_bright(log), case_random(), case_resets()]
+    cases = [case_workload(), case_tiles(), case_config(), case_bright(log), case_random(), case_resets(),
+             case_branch_shift()]
     for case in cases:
         words, results = write_case(case, args.out)
-        print('%-10s %6d words %6d results' % (case.name, words, results))
+        print('%-12s %6d words %6d results' % (case.name, words, results))
 
 
 if __name__ == '__main__':
