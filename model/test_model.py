# =============================================================================
# test_model.py : self-checks of the reference model and vectors
# =============================================================================

import filecmp
import math
import os
import sys
import tempfile
import unittest
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases
import kkr_model as model
import kkr_tables

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RESET = model.RESET_COEFFICIENTS


def mismatches(function, cases):
    failed = []
    for arguments, expected in cases:
        actual = function(*arguments)
        if actual != expected:
            failed.append((arguments, expected, actual))
    return failed


class StageCase(unittest.TestCase):

    def check_stage(self, function, wrong_function, cases):
        self.assertEqual(mismatches(function, cases), [])
        self.assertNotEqual(mismatches(wrong_function, cases), [])

        # Wrong expected values
        for arguments, expected in cases:
            if isinstance(expected, int):
                wrong = [(arguments, expected + 1)]
            else:
                wrong = [(arguments, tuple(value + 1 for value in expected))]
            self.assertNotEqual(mismatches(function, wrong), [])


# -----------------------------------------------------------------------------
# Field datapath stages
# -----------------------------------------------------------------------------

class DatapathStages(StageCase):

    def test_linearizer(self):
        cases = [
            ((63, RESET), 4032),
            ((1, RESET), 64),
            ((0, RESET), 1),
            ((10, (10, 0, 0, 0)), 3),
            ((10, (6, 0, 0, 0)), 2),
            ((10, (32767, 0, 0, 0)), 4095),
            ((10, (0, 0, 16384, 0)), 100),
            ((63, (0, 0, 0, 4096)), 977),
            ((63, (-300, 16000, 2500, -1200)), 4095),
        ]

        def truncating(x, coefficients):
            return min(max(model.linearizer_sum(x, coefficients) >> 20, 1), 4095)

        self.check_stage(model.linearize, truncating, cases)

    def test_linearizer_rounding(self):
        for c0 in range(-40, 41):
            for x in (0, 17, 63):
                coefficients = (c0, 9000, -700, 300)
                exact = Fraction(model.linearizer_sum(x, coefficients), 1 << 20)
                expected = min(max(math.floor(exact + Fraction(1, 2)), 1), 4095)
                self.assertEqual(model.linearize(x, coefficients), expected)

    def test_log(self):
        cases = [
            ((1,), 0),
            ((3,), 406),
            ((64,), 1536),
            ((300,), 2048 + kkr_tables.LOGT[44]),
            ((4095,), 3071),
        ]

        def float_log(y):
            return int(256 * math.log2(y))

        self.check_stage(model.log_intensity, float_log, cases)
        self.assertEqual(model.exponent_mantissa(3000), (11, 119))

    def test_log_accuracy(self):
        for y in range(1, 4096):
            self.assertLess(abs(model.log_intensity(y) - 256 * math.log2(y)), 2)

    def test_amplitude(self):
        cases = [((1,), 4), ((3,), 6), ((64,), 32), ((100,), 40), ((4095,), 255)]

        def rounded(y):
            return round(math.sqrt(16 * y))

        self.check_stage(model.amplitude, rounded, cases)

    def test_hilbert(self):
        self.assertEqual(model.HILBERT_TAPS, 11)
        half = 5
        west = [0] * 11
        west[half - 1] = 1004
        east = [0] * 11
        east[half + 1] = 1004
        cases = [((west,), 132), ((east,), 892), (([500] * 11,), 0)]

        def truncating(window):
            total = sum(b * (window[half - m] - window[half + m]) for m, b in enumerate(model.hilbert_table(11), 1))
            return (total >> 12) % 1024

        self.check_stage(model.hilbert_phase, truncating, cases)

    def test_sine(self):
        cases = [((0,), 0), ((128,), 90), ((256,), 127), ((512,), 0), ((768,), -127), ((1023,), -1)]

        def unmirrored(phase):
            value = kkr_tables.SINT[phase & 255]
            return -value if phase >> 9 else value

        self.check_stage(model.sine, unmirrored, cases)
        self.assertEqual(model.cosine(0), 127)
        self.assertEqual(model.cosine(512), -127)

    def test_field(self):
        cases = [((255, 0), (127, 0)), ((255, 512), (-127, 0)), ((32, 207), (5, 15)), ((0, 300), (0, 0))]

        def truncating(amplitude, phase):
            return int(amplitude * model.cosine(phase) / 256), int(amplitude * model.sine(phase) / 256)

        self.check_stage(model.field_sample, truncating, cases)


# -----------------------------------------------------------------------------
# Table ranges
# -----------------------------------------------------------------------------

class TableRanges(unittest.TestCase):

    def test_tables(self):
        self.assertEqual(len(kkr_tables.LOGT), 256)
        self.assertEqual(kkr_tables.LOGT[0], 0)
        self.assertEqual(kkr_tables.LOGT[255], 255)
        self.assertTrue(all(a <= b for a, b in zip(kkr_tables.LOGT, kkr_tables.LOGT[1:])))
        self.assertEqual(len(kkr_tables.SINT), 257)
        self.assertEqual((min(kkr_tables.SINT), max(kkr_tables.SINT)), (0, 127))
        self.assertEqual(kkr_tables.SINT[256], 127)
        self.assertEqual(len(kkr_tables.SQT), 64)
        self.assertEqual((kkr_tables.SQT[0], kkr_tables.SQT[63]), (0, 63))

    def test_hilbert_coefficients(self):
        self.assertEqual(list(model.hilbert_table(15)), [553, 0, 133, 0, 36, 0, 3])
        for taps in kkr_tables.HILBERT_TAPS_ACCEPTED:
            coefficients = model.hilbert_table(taps)
            self.assertEqual(len(coefficients), (taps - 1) // 2)
            self.assertTrue(all(b == 0 for b in coefficients[1::2]))
            self.assertTrue(all(0 < b < 1024 for b in coefficients[0::2]))
        with self.assertRaises(ValueError):
            model.hilbert_table(16)

    def test_stage_ranges(self):
        logs = [model.log_intensity(y) for y in range(1, 4096)]
        amplitudes = [model.amplitude(y) for y in range(1, 4096)]
        self.assertEqual((min(logs), max(logs)), (0, 3071))
        self.assertEqual((min(amplitudes), max(amplitudes)), (4, 255))

        fields = set()
        for amplitude in range(256):
            for phase in range(1024):
                fields.update(model.field_sample(amplitude, phase))
        self.assertEqual((min(fields), max(fields)), (-127, 127))

    def test_rtl_package_current(self):
        with open(os.path.join(ROOT, "rtl", "kkr_tables_pkg.sv"), encoding="ascii") as handle:
            self.assertEqual(handle.read(), kkr_tables.render_package())

    def test_taps_match_rtl(self):
        with open(os.path.join(ROOT, "rtl", "kkr_pkg.sv"), encoding="ascii") as handle:
            text = handle.read()
        self.assertIn(f"HILBERT_TAPS = {model.HILBERT_TAPS};", text)


# -----------------------------------------------------------------------------
# Stream, overlap and packing
# -----------------------------------------------------------------------------

class StreamOverlap(unittest.TestCase):

    def setUp(self):
        self.blocks = [[1] * 64 for _ in range(4)]
        self.blocks[0][63] = 0
        self.blocks[2][0] = 0
        self.trace = model.run_stream(self.blocks)

    def test_block_edges(self):
        self.assertEqual(self.trace.phase[62], 201)
        self.assertEqual(self.trace.phase[64], 823)
        self.assertEqual(self.trace.phase[127], 201)
        self.assertIsNone(self.trace.phase[4])
        self.assertEqual(self.trace.phase[5], 0)

    def test_words(self):
        words = self.trace.words
        self.assertEqual(words[0], 0)
        self.assertEqual(words[3], 0)
        self.assertEqual(model.unpack_field(words[1])[63], (5, 15))
        self.assertEqual(model.unpack_field(words[1])[1], (16, 0))

    def test_packing(self):
        self.assertEqual(model.pack_samples([1] + [0] * 63), 1)
        self.assertEqual(model.pack_samples([0] * 63 + [63]), 63 << 378)
        self.assertEqual(model.pack_field([(1, -1)] + [(0, 0)] * 63), 0xFF01)
        self.assertEqual(model.pack_field([(0, 0)] * 63 + [(-128, 127)]), 0x7F80 << 1008)
        samples = [(7 * j) % 64 for j in range(64)]
        self.assertEqual(model.unpack_samples(model.pack_samples(samples)), samples)
        with self.assertRaises(ValueError):
            model.pack_samples([64])

    def test_coefficient_switch(self):
        # Lane 0 of the first block linearized with the new set still reads the old tail of the block before.
        blocks = [[(5 * j + 11 * n) % 64 for j in range(64)] for n in range(8)]
        second = (700, 17000, 600, 600)
        before = model.field_words(blocks, RESET)
        after = model.field_words(blocks, second)
        mixed = model.field_words(blocks, [RESET] * 4 + [second] * 4)
        self.assertEqual(mixed[2], before[2])
        self.assertEqual(mixed[5], after[5])
        self.assertNotEqual(model.lane_slice(mixed[3], 7), model.lane_slice(before[3], 7))
        self.assertNotEqual(model.lane_slice(mixed[4], 0), model.lane_slice(after[4], 0))
        for lane in range(1, 8):
            self.assertEqual(model.lane_slice(mixed[4], lane), model.lane_slice(after[4], lane))


# -----------------------------------------------------------------------------
# Adaptation
# -----------------------------------------------------------------------------

class Adaptation(StageCase):

    def test_intensity_error(self):
        cases = [((63, 32767), 252), ((63, -32768), -252), ((16, 1000), 4), ((1, -1024), -1), ((0, 30000), 0)]

        def truncating(x, radial):
            return (kkr_tables.SQT[x] * radial) >> 13

        self.check_stage(model.intensity_error, truncating, cases)

    def test_regressors(self):
        cases = [((0,), (256, 0, 0, 0)), ((3,), (256, 12, 1, 0)), ((8,), (256, 32, 4, 1)), ((63,), (256, 252, 248, 244))]

        def truncating(x):
            return 256, 4 * x, (x * x) >> 4, (x * x * x) >> 10

        self.check_stage(model.regressors, truncating, cases)

    def test_update(self):
        cases = [
            ((RESET, [16] * 4, [1000] * 4, 6), (64, 16400, 4, 1)),
            ((RESET, [1, 0, 0, 0], [-1024, 0, 0, 0], 6), (-4, 16383, 0, 0)),
            (((32767, 0, 0, 0), [63] * 4, [32767] * 4, 0), (32767, 32767, 32767, 32767)),
            (((-32768, 0, 0, 0), [1] * 4, [-32768] * 4, 0), (-32768, -512, 0, 0)),
        ]

        def truncating(coefficients, samples, radials, mu):
            steps = [int(g / (1 << mu)) for g in model.gradients(samples, radials)]
            return tuple(model.saturate16(c + s) for c, s in zip(coefficients, steps))

        def wrapping(coefficients, samples, radials, mu):
            steps = [g >> mu for g in model.gradients(samples, radials)]
            return tuple(model.to_signed(c + s, 16) for c, s in zip(coefficients, steps))

        self.check_stage(model.update_coefficients, truncating, cases[:2])
        self.check_stage(model.update_coefficients, wrapping, cases[2:])

    def test_error_word(self):
        blocks = [[j % 64 for j in range(64)], [63 - j for j in range(64)]]
        errors = [(0, 1000), (47, 1000), (48, 1000), (63, 1000)]
        self.assertEqual(
            model.apply_error_word(RESET, blocks, 1, errors, 6),
            model.update_coefficients(RESET, [63, 16, 15, 0], [1000] * 4, 6),
        )
        self.assertEqual(model.apply_error_word(RESET, blocks, 1, [(63, 32767)] * 4, 6), RESET)

    def test_window(self):
        cases = [
            (((9, 9, 9, 9), 10, 10), 0),
            (((10, 10, 10, 10), 10, 10), model.DROP_TAG_WINDOW),
            (((0, 0, 0, 0), 0, 0), model.DROP_TAG_WINDOW),
            (((255, 255, 255, 255), 0, 256), 0),
            (((16, 16, 16, 16), 0, 256), 0),
            (((15, 15, 15, 15), 0, 256), model.DROP_TAG_WINDOW),
            (((3, 3, 4, 3), 10, 10), model.DROP_TAG_MISMATCH),
        ]

        def strict(tags, tag_count, issued):
            causes = model.DROP_TAG_MISMATCH if len(set(tags)) > 1 else 0
            if model.tag_age(tags[0], tag_count) > min(issued, 240):
                causes |= model.DROP_TAG_WINDOW
            return causes

        self.check_stage(model.drop_causes, strict, cases)
        self.assertEqual(model.drop_causes((1, 1, 1, 1), 5, 5, frozen=True, running=False), 12)
        self.assertEqual(model.block_tag(300, 1), 43)


# -----------------------------------------------------------------------------
# Lane exclusion
# -----------------------------------------------------------------------------

class LaneExclusion(StageCase):

    def setUp(self):
        self.blocks = [[(3 * j + 17) % 64 for j in range(64)], [63 - (j % 56) for j in range(64)]]
        self.errors = [(5, 9000), (18, -7000), (45, 12000), (61, -15000)]

    def test_error_lane(self):
        cases = [((0,), 0), ((7,), 0), ((8,), 1), ((23,), 2), ((36,), 4), ((63,), 7)]

        def one_bit_low(index):
            return (index >> 2) & 7

        self.check_stage(model.error_lane, one_bit_low, cases)

    def test_each_lane_alone(self):
        samples = self.blocks[1]
        for lane in range(model.LANES):
            kept = [(index, radial) for index, radial in self.errors if index // 8 != lane]
            expected = model.update_coefficients(RESET, [samples[index] for index, _ in kept],
                                                 [radial for _, radial in kept], 6)
            self.assertEqual(model.apply_error_word(RESET, self.blocks, 1, self.errors, 6, 1 << lane), expected)

        # Lanes 1, 3, 4 and 6 hold no error of the word
        plain = model.apply_error_word(RESET, self.blocks, 1, self.errors, 6)
        self.assertNotEqual(model.apply_error_word(RESET, self.blocks, 1, self.errors, 6, 0x01), plain)
        self.assertEqual(model.apply_error_word(RESET, self.blocks, 1, self.errors, 6, 0x5A), plain)

    def test_all_and_none(self):
        self.assertEqual(model.apply_error_word((5, 6, 7, 8), self.blocks, 1, self.errors, 0, 0xFF), (5, 6, 7, 8))
        self.assertEqual(
            model.apply_error_word(RESET, self.blocks, 1, self.errors, 6, 0x00),
            model.update_coefficients(RESET, [self.blocks[1][index] for index, _ in self.errors], [r for _, r in self.errors], 6),
        )

    def test_excluded_error_adds_nothing(self):
        # An excluded error is the same as a radial of zero, whose eI rounds to zero
        for mask in range(256):
            zeroed = [(index, 0 if model.error_excluded(index, mask) else radial) for index, radial in self.errors]
            self.assertEqual(model.apply_error_word(RESET, self.blocks, 0, self.errors, 3, mask),
                             model.apply_error_word(RESET, self.blocks, 0, zeroed, 3))

    def test_word_update(self):
        cases = [
            ((RESET, self.blocks, 1, self.errors, 6, 0x01), model.apply_error_word(RESET, self.blocks, 1, self.errors[1:], 6)),
            ((RESET, self.blocks, 1, self.errors, 6, 0xA0), model.apply_error_word(RESET, self.blocks, 1, self.errors[:2], 6)),
            ((RESET, self.blocks, 1, self.errors, 6, 0xFF), RESET),
        ]

        def exclusion_ignored(coefficients, blocks, block, errors, mu, lane_exclude):
            return model.apply_error_word(coefficients, blocks, block, errors, mu)

        self.check_stage(model.apply_error_word, exclusion_ignored, cases)

    def test_acceptance_unchanged(self):
        self.assertEqual(model.drop_causes((4, 4, 4, 4), 10, 10), 0)
        self.assertEqual(model.drop_causes((4, 4, 5, 4), 10, 10), model.DROP_TAG_MISMATCH)


# -----------------------------------------------------------------------------
# Generated vectors
# -----------------------------------------------------------------------------

class Vectors(unittest.TestCase):

    def test_regenerated_files_match(self):
        committed = os.path.join(ROOT, "tests", "cases")
        with tempfile.TemporaryDirectory() as directory:
            gen_cases.generate(directory)
            names = sorted(os.listdir(directory))
            # Generators of spoiled inputs share the folder with the vectors
            scripts = (".tcl", ".py", ".sh")
            vectors = [name for name in os.listdir(committed) if not name.endswith(scripts)]
            self.assertEqual(names, sorted(vectors))
            _, different, missing = filecmp.cmpfiles(directory, committed, names, shallow=False)
            self.assertEqual(different + missing, [])

    def test_formats(self):
        directory = os.path.join(ROOT, "tests", "cases")
        with open(os.path.join(directory, "workload.in.hex"), encoding="ascii") as handle:
            inputs = handle.read().split()
        with open(os.path.join(directory, "workload.out.hex"), encoding="ascii") as handle:
            outputs = handle.read().split()
        self.assertEqual(len(inputs), 1200)
        self.assertEqual({len(line) for line in inputs}, {96})
        self.assertEqual({len(line) for line in outputs}, {256})
        self.assertEqual(int(outputs[0], 16), 0)
        self.assertEqual(int(outputs[-1], 16), 0)

        blocks = [model.unpack_samples(int(line, 16)) for line in inputs[:3]]
        self.assertEqual(int(outputs[1], 16), model.field_words(blocks)[1])

        with open(os.path.join(directory, "lms.err.txt"), encoding="ascii") as handle:
            rows = [line.split() for line in handle if not line.startswith("#")]
        self.assertEqual(rows[0][0], "init")
        self.assertTrue(all(len(row) in (6, 13) for row in rows))


    def test_exclude_file(self):
        with open(os.path.join(ROOT, "tests", "cases", "workload.in.hex"), encoding="ascii") as handle:
            blocks = [model.unpack_samples(int(line, 16)) for line in handle.read().split()]
        with open(os.path.join(ROOT, "tests", "cases", "exclude.err.txt"), encoding="ascii") as handle:
            rows = [line.split() for line in handle if not line.startswith("#")]
        self.assertEqual(rows[0][0], "init")
        coefficients = tuple(int(value) for value in rows[0][1:5])
        mu = int(rows[0][5])
        mask = None
        masks = []
        words = 0
        for row in rows[1:]:
            if row[0] == "exclude":
                mask = int(row[1])
                masks.append(mask)
                continue
            self.assertEqual(len(row), 13)
            numbers = [int(value) for value in row]
            errors = list(zip(numbers[1:9:2], numbers[2:9:2]))
            coefficients = model.apply_error_word(coefficients, blocks, numbers[0], errors, mu, mask)
            self.assertEqual(coefficients, tuple(numbers[9:13]))
            words += 1
        self.assertEqual(sorted(masks[:8]), [1 << lane for lane in range(8)])
        self.assertIn(0xFF, masks)
        self.assertEqual(masks[-1], 0)
        self.assertEqual(words, 4 * len(masks))


if __name__ == "__main__":
    unittest.main()
