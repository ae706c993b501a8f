diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py	2026-12-26 04:56:21.399195912 +0000
+++ b/model/gen_cases.py	2026-12-26 05:14:39.655692644 +0000
@@ -265,6 +265,121 @@
 
 
 # -----------------------------------------------------------------------------
+# Case exclude
+# -----------------------------------------------------------------------------
+
+EXCLUDE_MASKS = [1 << lane for lane in range(model.LANES)] + [0x36, 0xFF, 0x00]
+
+
+def lane_indices(lanes, samples):
+    """Indices of the lanes whose sample is 8 or more, so each error moves all four terms."""
+    return [j for j in range(BLOCK) if model.error_lane(j) in lanes and samples[j] >= 8]
+
+
+def decoded_errors(errors, lane_exclude, decode):
+    return [error for n, error in enumerate(errors) if not (lane_exclude >> decode(errors, n)) & 1]
+
+
+# Wrong readings of the exclusion that every group must tell apart from the
+# right one. Lane 8 stands for no lane, so that no error is excluded.
+WRONG_DECODES = {
+    "exclusion ignored": lambda errors, n: 8,
+    "index[4:2]": lambda errors, n: (errors[n][0] >> 2) & 7,
+    "index[2:0]": lambda errors, n: errors[n][0] & 7,
+    "lanes reversed": lambda errors, n: 7 - model.error_lane(errors[n][0]),
+    "lane of error 0": lambda errors, n: model.error_lane(errors[0][0]),
+    "lane of the next error": lambda errors, n: model.error_lane(errors[(n + 1) % 4][0]),
+    "lane of the previous error": lambda errors, n: model.error_lane(errors[(n - 1) % 4][0]),
+}
+
+
+def group_update(coefficients, samples, words, masks, decode=None):
+    for errors, mask in zip(words, masks):
+        if decode is None:
+            kept = model.kept_errors(errors, mask)
+        else:
+            kept = decoded_errors(errors, mask, decode)
+        coefficients = model.update_coefficients(
+            coefficients, [samples[index] for index, _ in kept], [radial for _, radial in kept], model.RESET_MU)
+    return coefficients
+
+
+def group_words(rng, samples, mask):
+    """Four words on one block: one that mixes excluded and kept lanes, one whose
+    errors are all excluded and two at random, the mixed word first."""
+    excluded = [lane for lane in range(model.LANES) if (mask >> lane) & 1]
+    kept = [lane for lane in range(model.LANES) if not (mask >> lane) & 1]
+    everywhere = lane_indices(range(model.LANES), samples)
+
+    def radial():
+        return rng.choice((-1, 1)) * rng.randrange(6000, 20000)
+
+    def pick(lanes):
+        return rng.choice(lane_indices(lanes, samples) or everywhere)
+
+    mixed = [pick(excluded or kept), pick(kept or excluded), pick(excluded or kept), pick(range(model.LANES))]
+    rng.shuffle(mixed)
+    words = [[(index, radial()) for index in mixed]]
+    words.append([(pick(excluded or kept), radial()) for _ in range(4)])
+    for _ in range(2):
+        words.append([(rng.choice(everywhere), radial()) for _ in range(4)])
+    return [words[0]] + rng.sample(words[1:], 3)
+
+
+def case_exclude(directory, rng, blocks):
+    """Error words against the workload stream under each LANE_EXCLUDE value.
+
+    Each group holds four words on one block at MU 6. Every group's result
+    differs from that of each wrong reading of the exclusion, and from the
+    group run with the previous value in its first word.
+    """
+    coefficients = model.RESET_COEFFICIENTS
+    lines = [ERROR_HEADER, "# exclude: LANE_EXCLUDE for the words below", init_line(coefficients, model.RESET_MU)]
+    previous = model.RESET_LANE_EXCLUDE
+    used = []
+    for group, mask in enumerate(EXCLUDE_MASKS):
+        # The bench spends about 200 cycles on a group and its register
+        # accesses, so each block reaches the output soon after the group before
+        block = 40 + (200 * group) % 1140
+        used.append(block)
+        samples = blocks[block]
+        for _ in range(200):
+            words = group_words(rng, samples, mask)
+            right = group_update(coefficients, samples, words, [mask] * 4)
+            wrong = {name: group_update(coefficients, samples, words, [mask] * 4, decode)
+                     for name, decode in WRONG_DECODES.items()}
+            wrong["previous value in the first word"] = group_update(coefficients, samples, words, [previous] + [mask] * 3)
+            wrong["value inverted"] = group_update(coefficients, samples, words, [mask ^ 0xFF] * 4)
+            # Decodes that send every error to an excluded lane cannot differ
+            if mask == 0xFF:
+                wrong = {name: value for name, value in wrong.items() if name not in WRONG_DECODES or name == "exclusion ignored"}
+            if mask == 0x00:
+                wrong = {name: value for name, value in wrong.items() if name not in WRONG_DECODES}
+            if all(value != right for value in wrong.values()):
+                break
+        else:
+            raise RuntimeError(f"no group of words tells LANE_EXCLUDE {mask:#04x} from its wrong readings")
+
+        lines.append(f"exclude {mask}")
+        for errors in words:
+            after = model.apply_error_word(coefficients, blocks, block, errors, model.RESET_MU, mask)
+            if all(model.error_excluded(index, mask) for index, _ in errors) and after != coefficients:
+                raise RuntimeError("a word with every error excluded moves the coefficients")
+            coefficients = after
+            lines.append(error_line(block, errors, coefficients))
+        previous = mask
+
+    write_lines(os.path.join(directory, "exclude.err.txt"), lines)
+    return [
+        "case exclude",
+        row("stream", "workload.in.hex, blocks " + " ".join(str(block) for block in used)),
+        row("LANE_EXCLUDE values", " ".join(f"{mask:02x}" for mask in EXCLUDE_MASKS)),
+        row("error words", f"{4 * len(EXCLUDE_MASKS)} at MU {model.RESET_MU}, four a value"),
+        row("final coefficients", coefficient_text(coefficients)),
+    ]
+
+
+# -----------------------------------------------------------------------------
 # Case phase
 # -----------------------------------------------------------------------------
 
@@ -405,6 +520,7 @@
     summary += lines + [""]
     summary += case_datapath(directory, random.Random(4002)) + [""]
     summary += case_lms(directory, random.Random(5003), workload_blocks) + [""]
+    summary += case_exclude(directory, random.Random(6004), workload_blocks) + [""]
     summary += case_phase(directory, random.Random(1024)) + [""]
 
     mantissas_seen = [set() for _ in range(BLOCK)]
diff -ruN a/model/kkr_model.py b/model/kkr_model.py
--- a/model/kkr_model.py	2026-12-26 04:56:21.399279983 +0000
+++ b/model/kkr_model.py	2026-12-26 04:56:28.146118176 +0000
@@ -17,6 +17,7 @@
 
 RESET_COEFFICIENTS = (0, 16384, 0, 0)
 RESET_MU = 6
+RESET_LANE_EXCLUDE = 0
 
 Y_MIN = 1
 Y_MAX = 4095
@@ -292,8 +293,30 @@
     return tuple(saturate16(c + step) for c, step in zip(coefficients, steps))
 
 
-def apply_error_word(coefficients, blocks, block, errors, mu):
+# -----------------------------------------------------------------------------
+# Lane exclusion
+# -----------------------------------------------------------------------------
+
+def error_lane(index):
+    return (index >> 3) & 7
+
+
+def error_excluded(index, lane_exclude):
+    return (lane_exclude >> error_lane(index)) & 1 == 1
+
+
+def kept_errors(errors, lane_exclude):
+    return [(index, radial) for index, radial in errors if not error_excluded(index, lane_exclude)]
+
+
+def apply_error_word(coefficients, blocks, block, errors, mu, lane_exclude=RESET_LANE_EXCLUDE):
+    """Coefficients after one accepted word.
+
+    An excluded error adds no term, so a word whose errors are all excluded
+    leaves the coefficients as they are.
+    """
     row = history_row(blocks, block)
-    samples = [row[index] for index, _ in errors]
-    radials = [radial for _, radial in errors]
+    kept = kept_errors(errors, lane_exclude)
+    samples = [row[index] for index, _ in kept]
+    radials = [radial for _, radial in kept]
     return update_coefficients(coefficients, samples, radials, mu)
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py	2026-12-26 04:56:21.399410614 +0000
+++ b/model/test_model.py	2026-12-26 05:00:53.906982702 +0000
@@ -311,6 +311,68 @@
 
 
 # -----------------------------------------------------------------------------
+# Lane exclusion
+# -----------------------------------------------------------------------------
+
+class LaneExclusion(StageCase):
+
+    def setUp(self):
+        self.blocks = [[(3 * j + 17) % 64 for j in range(64)], [63 - (j % 56) for j in range(64)]]
+        self.errors = [(5, 9000), (18, -7000), (45, 12000), (61, -15000)]
+
+    def test_error_lane(self):
+        cases = [((0,), 0), ((7,), 0), ((8,), 1), ((23,), 2), ((36,), 4), ((63,), 7)]
+
+        def one_bit_low(index):
+            return (index >> 2) & 7
+
+        self.check_stage(model.error_lane, one_bit_low, cases)
+
+    def test_each_lane_alone(self):
+        samples = self.blocks[1]
+        for lane in range(model.LANES):
+            kept = [(index, radial) for index, radial in self.errors if index // 8 != lane]
+            expected = model.update_coefficients(RESET, [samples[index] for index, _ in kept],
+                                                 [radial for _, radial in kept], 6)
+            self.assertEqual(model.apply_error_word(RESET, self.blocks, 1, self.errors, 6, 1 << lane), expected)
+
+        # Lanes 1, 3, 4 and 6 hold no error of the word
+        plain = model.apply_error_word(RESET, self.blocks, 1, self.errors, 6)
+        self.assertNotEqual(model.apply_error_word(RESET, self.blocks, 1, self.errors, 6, 0x01), plain)
+        self.assertEqual(model.apply_error_word(RESET, self.blocks, 1, self.errors, 6, 0x5A), plain)
+
+    def test_all_and_none(self):
+        self.assertEqual(model.apply_error_word((5, 6, 7, 8), self.blocks, 1, self.errors, 0, 0xFF), (5, 6, 7, 8))
+        self.assertEqual(
+            model.apply_error_word(RESET, self.blocks, 1, self.errors, 6, 0x00),
+            model.update_coefficients(RESET, [self.blocks[1][index] for index, _ in self.errors], [r for _, r in self.errors], 6),
+        )
+
+    def test_excluded_error_adds_nothing(self):
+        # An excluded error is the same as a radial of zero, whose eI rounds to zero
+        for mask in range(256):
+            zeroed = [(index, 0 if model.error_excluded(index, mask) else radial) for index, radial in self.errors]
+            self.assertEqual(model.apply_error_word(RESET, self.blocks, 0, self.errors, 3, mask),
+                             model.apply_error_word(RESET, self.blocks, 0, zeroed, 3))
+
+    def test_word_update(self):
+        cases = [
+            ((RESET, self.blocks, 1, self.errors, 6, 0x01), model.apply_error_word(RESET, self.blocks, 1, self.errors[1:], 6)),
+            ((RESET, self.blocks, 1, self.errors, 6, 0xA0), model.apply_error_word(RESET, self.blocks, 1, self.errors[:2], 6)),
+            ((RESET, self.blocks, 1, self.errors, 6, 0xFF), RESET),
+        ]
+
+        def exclusion_ignored(coefficients, blocks, block, errors, mu, lane_exclude):
+            return model.apply_error_word(coefficients, blocks, block, errors, mu)
+
+        self.check_stage(model.apply_error_word, exclusion_ignored, cases)
+
+    def test_acceptance_unchanged(self):
+        self.assertEqual(model.drop_causes((4, 4, 4, 4), 10, 10), 0)
+        self.assertEqual(model.drop_causes((4, 4, 5, 4), 10, 10), model.DROP_TAG_MISMATCH)
+
+
+# -----------------------------------------------------------------------------
 # Generated vectors
 # -----------------------------------------------------------------------------
 
@@ -349,5 +411,33 @@
         self.assertTrue(all(len(row) in (6, 13) for row in rows))
 
 
+    def test_exclude_file(self):
+        with open(os.path.join(ROOT, "tests", "cases", "workload.in.hex"), encoding="ascii") as handle:
+            blocks = [model.unpack_samples(int(line, 16)) for line in handle.read().split()]
+        with open(os.path.join(ROOT, "tests", "cases", "exclude.err.txt"), encoding="ascii") as handle:
+            rows = [line.split() for line in handle if not line.startswith("#")]
+        self.assertEqual(rows[0][0], "init")
+        coefficients = tuple(int(value) for value in rows[0][1:5])
+        mu = int(rows[0][5])
+        mask = None
+        masks = []
+        words = 0
+        for row in rows[1:]:
+            if row[0] == "exclude":
+                mask = int(row[1])
+                masks.append(mask)
+                continue
+            self.assertEqual(len(row), 13)
+            numbers = [int(value) for value in row]
+            errors = list(zip(numbers[1:9:2], numbers[2:9:2]))
+            coefficients = model.apply_error_word(coefficients, blocks, numbers[0], errors, mu, mask)
+            self.assertEqual(coefficients, tuple(numbers[9:13]))
+            words += 1
+        self.assertEqual(sorted(masks[:8]), [1 << lane for lane in range(8)])
+        self.assertIn(0xFF, masks)
+        self.assertEqual(masks[-1], 0)
+        self.assertEqual(words, 4 * len(masks))
+
+
 if __name__ == "__main__":
     unittest.main()
