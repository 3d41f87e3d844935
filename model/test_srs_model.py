#!/usr/bin/env python3
# ============================================================================
# test_srs_model.py
# Unit tests of the reference model
# ============================================================================

import math
import unittest

import gen_cases as g
import srs_model as m


def single_user(root, shift, delay):
    return g.synthesize(root, [(shift, delay, 4000, 0)], 0.0, seed=1)


def descriptor(occasion, root, users):
    shifts = [None] * m.SHIFTS
    for user, shift in users:
        shifts[shift] = user
    return m.Descriptor(occasion, root, shifts, 0)


class Tables(unittest.TestCase):

    def test_recursion_matches_closed_form(self):
        for root in (1, 25, 137, 490, 786):
            expected = [root * (k % m.ZC_LENGTH) * (k % m.ZC_LENGTH + 1) % m.PHASES
                        for k in range(m.RES_PER_SYMBOL)]
            self.assertEqual(m.phase_indices(root), expected)

    def test_rounding_is_far_from_a_half(self):
        # Entries near x.5 would depend on the last bit of the cosine library
        for size in (m.PHASES, m.BINS):
            for index in range(size):
                for value in (math.cos(2 * math.pi * index / size), math.sin(2 * math.pi * index / size)):
                    fraction = (2047 * value + 0.5) % 1.0
                    self.assertTrue(min(fraction, 1.0 - fraction) > 1e-9 or abs(value) < 1e-12)

    def test_table_extremes(self):
        self.assertEqual((m.ZC_COS[0], m.ZC_SIN[0]), (2047, 0))
        self.assertEqual((m.TW_COS[8], m.TW_SIN[8]), (0, 2047))
        self.assertEqual((m.TW_COS[16], m.TW_SIN[16]), (-2047, 0))


class Correlation(unittest.TestCase):

    def test_delay_bin_of_every_shift(self):
        # A delay tau on shift c peaks at bin (tau - 4c) mod 32
        root = 211
        for shift in range(m.SHIFTS):
            for delay in range(4):
                powers = m.correlate(single_user(root, shift, delay), root)
                for subband in range(m.SUBBANDS):
                    reported = powers.reported(subband)
                    peak = max(range(m.BINS), key=lambda d: reported[d])
                    self.assertEqual(peak, (delay - 4 * shift) % m.BINS)
                    self.assertEqual(peak, m.window_start(shift) + delay)

    def test_path_between_bins_beats_weaker_path_on_a_bin(self):
        root = 58
        res = g.synthesize(root, [(0, 1.5, 3000, 0), (0, 3, 1500, 70)], 0.0, seed=1)
        powers = m.correlate(res, root)
        for subband in range(m.SUBBANDS):
            self.assertIn(m.window_peak(powers.reported(subband), 0)[0], (1, 2))

    def test_full_scale_fits_the_banks(self):
        root = 700
        res = g.synthesize(root, [(0, 1, 16000, 0)], 0.0, seed=1, full_scale=True)
        powers = m.correlate(res, root)
        self.assertLess(powers.largest_block_sum, 1 << 21)
        self.assertLess(max(max(row) for row in powers.subband), 1 << 44)
        self.assertGreaterEqual(max(max(powers.reported(s)) for s in range(4)), 1 << 31)


class Peaks(unittest.TestCase):

    def test_two_shift_user_ties_to_the_lower_bin(self):
        silent = m.correlate([(0, 0)] * m.RES_PER_SYMBOL, 5)
        reports = m.lane_reports(silent, descriptor(4, 5, [(40, 1), (40, 3), (9, 0)]), 2, 7, False)
        fields = [m.unpack_report(word) for word, _ in reports]
        self.assertEqual(len(fields), 8)
        self.assertEqual([(f["user"], f["shift"], f["delay"]) for f in fields[:2]], [(9, 0, 0), (40, 1, 20)])
        self.assertTrue(reports[-1][1])
        self.assertFalse(any(last for _, last in reports[:-1]))

    def test_two_shift_user_takes_the_stronger_window(self):
        root = 211
        powers = m.correlate(single_user(root, 3, 2), root)
        reports = m.lane_reports(powers, descriptor(4, root, [(40, 1), (40, 3)]), 0, 0, False)
        self.assertEqual({m.unpack_report(word)["delay"] for word, _ in reports}, {22})

    def test_report_packing(self):
        word = m.pack_report(0xFFFFFFFF, 31, 3, 63, 3, 31, 127, True, 7)
        self.assertEqual(word, (1 << 63) - 1)
        self.assertEqual(m.unpack_report(word)["shift"], 7)


class Lane(unittest.TestCase):

    def frame(self, lasts, length):
        framer = m.Framer()
        symbols = []
        for beat in range(length):
            symbol = framer.push(beat, beat in lasts, beat & 0x3FFF, ())
            if symbol is not None:
                symbols.append(symbol)
        return symbols

    def test_normal_short_long_and_spurious(self):
        self.assertEqual([s.error for s in self.frame({395}, 396)], [False])
        short = self.frame({299}, 300)
        self.assertEqual([s.error for s in short], [True])
        self.assertEqual(short[0].res[600:], [(0, 0)] * 192)
        long = self.frame({399, 795}, 796)
        self.assertEqual([s.error for s in long], [True, False])
        self.assertEqual(long[1].res[0], (400 & 0xFFFF, 0))
        self.assertEqual([s.error for s in self.frame({99, 395}, 396)], [True, True])

    def test_scan_keeps_the_lower_word(self):
        config = [0] * m.CONFIG_WORDS
        config[10] = m.pack_config(True, 40, 100, 2)
        config[18] = m.pack_config(True, 40, 100, 2)
        config[22] = m.pack_config(True, 40, 101, 6)
        config[30] = m.pack_config(False, 40, 100, 0)
        config[31] = m.pack_config(True, 41, 100, 0)
        found = m.scan(config, 40)
        self.assertEqual((found.root, found.errors), (100, 2))
        self.assertEqual(found.users, [None, None, 5, None, None, None, None, None])

    def test_lagging_lane_is_dropped(self):
        engine = m.Engine()
        beats = [0] * m.BEATS_PER_SYMBOL
        for sequence in (0, 1):
            for port in range(4):
                extra = {99} if (port == 2 and sequence == 0) else set()
                for beat in range(m.BEATS_PER_SYMBOL):
                    last = beat == m.BEATS_PER_SYMBOL - 1 or beat in extra
                    engine.push_beat(port, beats[beat], last, m.pack_tuser(0, 3, sequence))
                engine.sequence()
        self.assertEqual(engine.counters[m.SYMBOL_COUNT], 2)
        self.assertEqual(engine.counters[m.DROP_COUNT0 + 8], 1)
        self.assertEqual(engine.counters[m.FRAME_ERR_COUNT0 + 8], 2)

    def test_heads_two_apart_keep_the_lower_lane(self):
        self.assertEqual(m.lagging({0: 0, 1: 0, 2: 0, 3: 2}), {3})
        self.assertEqual(m.lagging({0: 2, 1: 0, 2: 0, 3: 0}), {1, 2, 3})
        self.assertEqual(m.lagging({0: 1, 1: 1, 2: 3, 3: 0}), {2, 3})
        self.assertEqual(m.lagging({0: 1, 1: 2, 2: 3, 3: 0}), {1, 2, 3})
        self.assertEqual(m.lagging({1: 3, 2: 0}), {1})


class Tracker(unittest.TestCase):

    def test_filter_rounds_down(self):
        self.assertEqual(m.filtered(10, 3, 2), 8)
        self.assertEqual(m.filtered(0, m.TABLE_POWER_MAX, 2), 16777215)

    def test_merge_skips_error_and_orders_updates(self):
        reports = []
        for port in (1, 0):
            for subband in range(4):
                reports.append((m.pack_report(100 + subband, 0, subband, 7, port, 3, 1, port == 1, 2), False))
                reports.append((m.pack_report(5, 0, subband, 9, port, 3, 1, False, 0), False))
        updates = m.merge(reports)
        self.assertEqual([key for key, _ in updates], [(0, 0), (0, 1), (2, 0)])
        self.assertEqual(updates[2][1], [406, 7, 3])

    def test_query_rules(self):
        power = [[0] * m.BEAMS for _ in range(m.USERS)]
        power[3][5] = power[3][9] = 500
        power[4][6] = 500
        power[8][7] = 900
        power[2][1] = 20
        leak = [0] * m.LEAKAGE_WORDS
        leak[7 << 3 | 5 >> 2] = 30 << 8
        every = 1 << 2 | 1 << 3 | 1 << 4 | 1 << 8 | 1 << 20
        self.assertEqual(m.query(power, leak, every, 7, 0, 255), [(8, 7), (3, 5), (4, 6), (2, 1)])
        self.assertEqual(m.query(power, leak, every, 2, 21, 29), [(8, 7), (4, 6)])
        self.assertEqual(m.query(power, leak, every, 4, 21, 30), [(8, 7), (3, 5), (4, 6)])
        self.assertEqual(m.query(power, leak, every, 0, 0, 255), [])
        self.assertEqual(m.query(power, leak, 1 << 20 | 1 << 21, 4, 0, 255), [(20, 0), (21, 0)])
        self.assertEqual(m.pack_response(0x5A, [(8, 7), (3, 5)]), 0x5A | 2 << 8 | (8 | 7 << 6) << 16
                         | (3 | 5 << 6) << 27)


if __name__ == "__main__":
    unittest.main()
