# Reference model self-checks

import collections
import pathlib
import random
import sys
import unittest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))

from model import sibia_nr_model as model

WHITE_DC = 32 * model.PIXEL_MAX


def numbered_row(row_index, beat_tag=0):
    """A 64-pixel row whose pixels tell the row and the beat they came from."""
    return [(row_index * 16 + k // 4 + beat_tag) % 1024 for k in range(model.INPUT_COLUMNS)]


def row_beats(row):
    return [sum(row[4 * beat + k] << (16 * k) for k in range(4)) for beat in range(16)]


def good_row(row_index, first=False):
    return [(data, beat == 15, first and beat == 0)
            for beat, data in enumerate(row_beats(numbered_row(row_index)))]


def padded_row(row_index, count):
    beats = row_beats(numbered_row(row_index))[:count]
    beats += [beats[-1]] * (16 - count)
    return [pixel for data in beats for pixel in model.beat_pixels(data)]


class TransformTest(unittest.TestCase):
    def test_dct_round_trip_of_flat_patch(self):
        for value in (0, 1, 2, 511, 512, 1000, 1023):
            statistics = collections.Counter()
            patch = [[value] * 8 for _ in range(8)]
            coefficients = model.forward_dct(patch, statistics)
            self.assertEqual(coefficients[0][0], 32 * value)
            self.assertEqual(sum(abs(c) for row in coefficients for c in row), 32 * value)
            self.assertEqual(model.inverse_dct(coefficients, statistics), patch)
            self.assertFalse(statistics)

    def test_haar_round_trip(self):
        statistics = collections.Counter()
        for value in (0, 7, 16368, WHITE_DC):
            spectrum = model.haar([value] * 8, model.HAAR_FORWARD, statistics, "forward")
            self.assertEqual(spectrum, [value] + [0] * 7)
            restored = model.haar(spectrum, model.HAAR_INVERSE, statistics, "inverse")
            self.assertEqual(restored, [value] * 8)

        # Allow for 45 x 362 / 65536 being 0.2486 instead of 1/4
        generator = random.Random(5)
        for _ in range(200):
            values = [generator.randrange(-20000, 20000) for _ in range(8)]
            spectrum = model.haar(values, model.HAAR_FORWARD, statistics, "forward")
            restored = model.haar(spectrum, model.HAAR_INVERSE, statistics, "inverse")
            for j, (before, after) in enumerate(zip(values, restored)):
                half = 4 * (j // 4)
                quad = values[half:half + 4]
                slack = 3 + abs(quad[0] + quad[1] - quad[2] - quad[3]) // 600
                self.assertLessEqual(abs(before - after), slack)
        self.assertFalse(statistics)

    def test_white_group_with_black_match_saturates(self):
        statistics = collections.Counter()
        values = [WHITE_DC] * 7 + [0]
        spectrum = model.haar(values, model.HAAR_FORWARD, statistics, "saturate_haar")
        self.assertEqual(spectrum, [28644, 4092, 0, 5754, 0, 0, 0, 8184])

        # Keep ratios from 15/8 up, so that h0 and h7 stay and h1 and h3 go
        gain = [255 if q >= 15 else 0 for q in range(64)]
        sigma = model.noise_deviation(7 * WHITE_DC, [4095] * 64)
        reciprocal = 65536 // sigma
        shrunk = [model.shrink(h, reciprocal, gain, statistics)[0] for h in spectrum]
        self.assertEqual(shrunk, [28644, 0, 0, 0, 0, 0, 0, 8184])

        # Expect 28644 + 2 * 8184 = 45012 at patch 6, saturated
        restored = model.haar(shrunk, model.HAAR_INVERSE, statistics, "saturate_inverse_haar")
        self.assertEqual(restored[6], 32767)
        self.assertEqual(restored[7], 28644 - 2 * 8184)
        self.assertEqual(statistics["saturate_inverse_haar"], 1)

        # Check the same group through the whole filter
        config = model.Config(height=16, noise=[4095] * 64, gain=gain)
        patches = [[[model.PIXEL_MAX] * 8 for _ in range(8)] for _ in range(7)]
        patches.append([[0] * 8 for _ in range(8)])
        statistics = collections.Counter()
        pixels, level, sigma, gain_square_sum = model.filter_group(patches, config, statistics)
        self.assertEqual(level, 7 * WHITE_DC)
        self.assertEqual(statistics["saturate_inverse_haar"], 1)
        self.assertEqual(gain_square_sum, 2 * 255 * 255)


class WeightTest(unittest.TestCase):
    def test_rounding_to_nearest_even(self):
        cases = {
            (1, 1): (0, 0),
            (65, 64): (0, 0),     # 1.000001b, tie, down to even
            (67, 64): (0, 2),     # 1.000011b, tie, up to even
            (66, 64): (0, 1),     # exact
            (127, 64): (1, 0),    # 1.111111b, tie, up into the next binade
            (1, 3): (-2, 11),     # 1.0101010...b
            (2, 3): (-1, 11),
            (1, 5): (-3, 19),     # 1.1001100...b
            (1, 7): (-3, 5),      # 1.0010010...b
            (1 << 40, 3): (38, 11),
        }
        for (numerator, denominator), expected in cases.items():
            with self.subTest(numerator=numerator, denominator=denominator):
                self.assertEqual(model.round_to_float(numerator, denominator), expected)

    def test_quotient_method_agrees(self):
        # Round from the 7-bit quotient, its low bit as guard and the remainder as sticky
        for weight_shift in (0, 17, 40, 63):
            for product in list(range(1, 3000)) + [(1 << 48) + 12345, (1 << 49) - 1]:
                top = product.bit_length() - 1
                quotient, remainder = divmod(1 << (top + 7), product)
                if quotient == 128:
                    exponent, mantissa = weight_shift - top, 32
                else:
                    exponent = weight_shift - top - 1
                    mantissa = quotient >> 1
                    if quotient & 1 and (remainder or mantissa & 1):
                        mantissa += 1
                    if mantissa == 64:
                        exponent, mantissa = exponent + 1, 32
                expected = (exponent, mantissa - 32)
                self.assertEqual(model.round_to_float(1 << weight_shift, product), expected)

    def test_exponent_clamps_and_integer_weight(self):
        self.assertEqual(model.float_weight(1, 0, 5), (1, 15, 0))
        self.assertEqual(model.float_weight(1, 0, 6), (1, 15, 31))
        self.assertEqual(model.float_weight(1, 0, 0), (1, 10, 0))
        self.assertEqual(model.float_weight(32, 1, 0), (1024, 0, 0))
        self.assertEqual(model.float_weight(4095, 33292800, 0)[1:], (0, 0))
        self.assertEqual(model.float_weight(3, 1, 0), (9, 6, 25))
        weights = {(0, 0): 1, (9, 31): 1, (10, 0): 1, (10, 16): 2, (11, 8): 3,
                   (13, 16): 12, (14, 29): 31, (14, 30): 31, (14, 31): 31, (15, 31): 31,
                   (12, 2): 4, (12, 4): 5}
        for (exponent, fraction), expected in weights.items():
            with self.subTest(exponent=exponent, fraction=fraction):
                self.assertEqual(model.integer_weight(exponent, fraction), expected)


class FramingTest(unittest.TestCase):
    def run_rows(self, beats, height=16):
        framer = model.frame_stream(beats, height)
        return framer

    def test_clean_stripe(self):
        beats = [beat for r in range(16) for beat in good_row(r, first=r == 0)]
        framer = self.run_rows(beats)
        self.assertEqual(framer.stripes, [[numbered_row(r) for r in range(16)]])
        self.assertFalse(framer.error_tlast or framer.error_tuser)

    def test_early_late_and_missing_tlast(self):
        beats = [(7, True, False), (8, False, False)]
        for r in range(16):
            row = good_row(r, first=r == 0)
            if r == 2:
                row = row[:9]
                row[-1] = (row[-1][0], True, False)
            elif r == 5:
                row[-1] = (row[-1][0], False, False)
                row.append((99, True, False))
            elif r == 8:
                row[-1] = (row[-1][0], False, False)
            beats += row
        framer = self.run_rows(beats)
        expected = [numbered_row(r) for r in range(16)]
        expected[2] = padded_row(2, 9)
        expected[9] = numbered_row(8)
        self.assertEqual(framer.stripes, [expected])
        self.assertTrue(framer.error_tlast)
        self.assertFalse(framer.error_tuser)

    def test_long_discard_repeats_row(self):
        beats = good_row(0, first=True)
        beats += [(data, False, False) for data, _, _ in good_row(1)]
        beats += [(5, False, False)] * 40 + [(5, True, False)]
        beats += [beat for r in range(4, 16) for beat in good_row(r)]
        framer = self.run_rows(beats)
        expected = [numbered_row(0)] + [numbered_row(1)] * 3 + [
            numbered_row(r) for r in range(4, 16)]
        self.assertEqual(framer.stripes, [expected])

    def test_tuser_inside_stripe(self):
        beats = [beat for r in range(5) for beat in good_row(r, first=r == 0)]
        beats += good_row(5)[:6]
        beats += [beat for r in range(16) for beat in good_row(20 + r, first=r == 0)]
        beats += [(1, False, False), (2, True, False)]
        framer = self.run_rows(beats)
        first = [numbered_row(r) for r in range(5)] + [padded_row(5, 6)] * 11
        second = [numbered_row(20 + r) for r in range(16)]
        self.assertEqual(framer.stripes, [first, second])
        self.assertTrue(framer.error_tuser)
        self.assertFalse(framer.error_tlast)
        self.assertIsNone(framer.rows)

    def test_ignored_pixel_bits(self):
        beats = [(data | (0x3F << 10) | (0x15 << 58), last, user)
                 for r in range(16) for data, last, user in good_row(r, first=r == 0)]
        self.assertEqual(self.run_rows(beats).stripes, [[numbered_row(r) for r in range(16)]])


class AggregationTest(unittest.TestCase):
    def test_weight_sum_limit(self):
        aggregator = model.Aggregator(16)
        patch = [[100] * 8 for _ in range(8)]
        for _ in range(66):
            aggregator.add_patch(4, 8, patch, 31)
        self.assertEqual(aggregator.weight_sum[4][8], 2046)
        self.assertEqual(aggregator.drops, 0)

        # Drop a contribution that would pass 2047, keep one that reaches it
        aggregator.add_patch(4, 8, patch, 2)
        self.assertEqual(aggregator.drops, 64)
        aggregator.add_patch(4, 8, patch, 1)
        self.assertEqual(aggregator.weight_sum[4][8], 2047)
        self.assertEqual(aggregator.pixel_sum[4][8], 2047 * 100)
        self.assertEqual(aggregator.drops, 64)

    def test_out_of_stripe_drops_are_not_counted(self):
        aggregator = model.Aggregator(16)
        patch = [[1023] * 8 for _ in range(8)]
        aggregator.add_patch(-4, -4, patch, 31)
        aggregator.add_patch(12, 28, patch, 31)
        covered = sum(weight > 0 for row in aggregator.weight_sum for weight in row)
        self.assertEqual(covered, 16 + 16)
        self.assertEqual(aggregator.drops, 0)

    def test_normalize_rounds_half_up(self):
        aggregator = model.Aggregator(16)
        aggregator.weight_sum = [[1] * 32 for _ in range(16)]
        aggregator.weight_sum[0][0], aggregator.pixel_sum[0][0] = 2, 3
        aggregator.weight_sum[0][1], aggregator.pixel_sum[0][1] = 4, 9
        aggregator.weight_sum[0][2], aggregator.pixel_sum[0][2] = 2047, 2047 * 1023
        output = aggregator.normalize()
        self.assertEqual(output[0][:3], [2, 2, 1023])


if __name__ == "__main__":
    unittest.main(verbosity=2)
