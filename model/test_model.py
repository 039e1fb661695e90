import filecmp
import os
import random
import sys
import tempfile
import unittest
from operator import mul

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import make_cases
import prp_model as model

CASES = os.path.join(make_cases.REPOSITORY, "tests", "cases")


def direct_definition(window, lags=model.LAGS):
    errors = window.errors
    levels = window.levels
    return [sum(map(mul, errors[k:], levels[:model.SYMBOLS - k])) for k in range(lags)]


def windows_under_test():
    return {
        "random": make_cases.random_window(random.Random(101)),
        "tail": make_cases.tail_window(random.Random(102)),
        "echo": make_cases.echo_window(random.Random(103), {2: 24, 300: 16, 2047: 8}),
        "extreme": make_cases.extreme_window(),
    }


def lane_from_reset(peaks):
    return model.allocate(model.LaneState(), peaks, [0] * 4, 0x18, 2)


def starts(state):
    return [g.start for g in state.groups]


def counts(state):
    return [g.pending_count for g in state.groups]


# WORD FORMAT

class WordFormatTest(unittest.TestCase):
    def test_bit_positions(self):
        codes = [0] * 64
        errors = [0] * 64
        codes[0] = 3
        errors[0] = -1
        codes[63] = 2
        errors[63] = -32
        word = model.pack_word(codes, errors)
        self.assertEqual(word & 0x3, 3)
        self.assertEqual((word >> 126) & 0x3, 2)
        self.assertEqual((word >> 128) & 0x3F, 0x3F)
        self.assertEqual((word >> 506) & 0x3F, 0x20)
        self.assertEqual(word >> 512, 0)
        self.assertEqual(bin(word).count("1"), 2 + 1 + 6 + 1)

    def test_error_field_of_symbol_j(self):
        for j in (1, 17, 42):
            errors = [0] * 64
            errors[j] = 31
            word = model.pack_word([0] * 64, errors)
            self.assertEqual(word, 31 << (128 + 6 * j))

    def test_round_trip(self):
        window = make_cases.random_window(random.Random(5))
        words = model.pack_window(window)
        self.assertEqual(len(words), 128)
        again = model.unpack_window(words)
        self.assertEqual(again.codes, window.codes)
        self.assertEqual(again.errors, window.errors)

    def test_levels(self):
        self.assertEqual([model.level(code) for code in range(4)], [-3, -1, 1, 3])

    def test_illegal_window_rejected(self):
        with self.assertRaises(ValueError):
            model.Window([0] * 8192, [32] + [0] * 8191)
        with self.assertRaises(ValueError):
            model.Window([4] + [0] * 8191, [0] * 8192)


# CORRELATION

class CorrelationTest(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.windows = windows_under_test()
        cls.direct = {name: direct_definition(window, 2052) for name, window in cls.windows.items()}

    def test_equals_direct_definition(self):
        for name, window in self.windows.items():
            for columns in (6, 7, 8):
                with self.subTest(window=name, columns=columns):
                    correlation = model.correlate(window, columns)
                    self.assertEqual(correlation.lags, self.direct[name][:2048])
                    self.assertFalse(correlation.saturated)

    def test_pass_totals_cover_lags_past_the_end(self):
        for columns in (6, 7, 8):
            with self.subTest(columns=columns):
                correlation = model.correlate(self.windows["random"], columns)
                self.assertEqual(len(correlation.pass_totals), model.pass_count(columns))
                flat = [total for totals in correlation.pass_totals for total in totals]
                self.assertEqual(len(flat), {6: 2052, 7: 2051, 8: 2048}[columns])
                self.assertEqual(flat, self.direct["random"][:len(flat)])

    def test_pass_counts(self):
        self.assertEqual([model.pass_count(columns) for columns in (6, 7, 8)], [342, 293, 256])

    def test_wrapped_decisions_are_caught(self):
        window = self.windows["tail"]
        for columns in (6, 7, 8):
            with self.subTest(columns=columns):
                wrapped = model.correlate(window, columns, wrap=True).lags
                self.assertEqual(wrapped[0], self.direct["tail"][0])
                for lag in (1, 63, 64, 2047):
                    self.assertNotEqual(wrapped[lag], self.direct["tail"][lag])

    def test_legal_extremes(self):
        correlation = model.correlate(self.windows["extreme"], 8)
        self.assertEqual(correlation.lags[0], -786432)
        self.assertEqual(correlation.lags[2047], -96 * (8192 - 2047))
        sums = model.column_sums(self.windows["extreme"], 8, 0)
        self.assertEqual(sums[5], [-6144] * 8)
        self.assertEqual(sums[0][7], -96 * (64 - 7))

    def test_column_sums_add_up_to_pass_totals(self):
        window = self.windows["random"]
        for columns, pass_number in ((7, 9), (6, 10), (8, 255)):
            with self.subTest(columns=columns, pass_number=pass_number):
                sums = model.column_sums(window, columns, pass_number)
                totals = [sum(row[column] for row in sums) for column in range(columns)]
                base = columns * pass_number
                self.assertEqual(totals, self.direct["random"][base:base + columns])
                self.assertTrue(all(-6144 <= value <= 6144 for row in sums for value in row))

    def test_aligner_window_valid_bits(self):
        window = self.windows["random"]
        levels, valid = model.aligner_window(window, 0, 0, 8)
        self.assertEqual(valid, [False] * 7 + [True] * 64)
        self.assertEqual(levels[:7], [0] * 7)
        self.assertEqual(levels[7:], window.levels[:64])

        # C = 7, pass 9 starts at lag 63 and reaches back into a third decision word
        levels, valid = model.aligner_window(window, 2, 63, 7)
        self.assertEqual(valid, [True] * 70)
        self.assertEqual(levels, window.levels[59:129])
        levels, valid = model.aligner_window(window, 1, 63, 7)
        self.assertEqual(valid, [False] * 5 + [True] * 65)

        levels, valid = model.aligner_window(window, 0, 2040, 8, wrap=True)
        self.assertEqual(levels, window.levels[8192 - 2047:8192 - 2047 + 71])

    def test_saturation(self):
        # 128 words of 14-bit column sums stay within 21 bits, so only longer sums can reach the limit
        totals, saturated = model.accumulate_pass([[8191, -8192]] * 128, 2)
        self.assertEqual(totals, [128 * 8191, 128 * -8192])
        self.assertFalse(saturated)
        totals, saturated = model.accumulate_pass([[8191, -8192]] * 300, 2)
        self.assertEqual(totals, [(1 << 21) - 1, -(1 << 21)])
        self.assertTrue(saturated)
        totals, saturated = model.accumulate_pass([[6144, -6144]] * 128, 2)
        self.assertEqual(totals, [786432, -786432])
        self.assertFalse(saturated)

        # The clamp holds while the sum runs past the limit and then comes back
        rows = [[8191]] * 300 + [[-8191]] * 10
        totals, saturated = model.accumulate_pass(rows, 1)
        self.assertEqual(totals, [(1 << 21) - 1 - 81910])
        self.assertTrue(saturated)


# ACCUMULATOR BANKS

class BankTest(unittest.TestCase):
    def test_windows_add(self):
        first = model.Correlation(8, [5, -7] + [0] * 2046, [], False)
        second = model.Correlation(8, [-2, 3] + [1] * 2046, [], False)
        self.assertEqual(model.bank_totals([first])[:2], [5, -7])
        self.assertEqual(model.bank_totals([first, second])[:3], [3, -4, 1])

    def test_run_overwrites_banks(self):
        window = make_cases.echo_window(random.Random(9), {100: 16})
        profiler = model.Profiler()
        one = profiler.run(1, [window])
        two = profiler.run(1, [window, window])
        self.assertEqual(two.totals, [2 * total for total in one.totals])
        again = profiler.run(1, [window])
        self.assertEqual(again.totals, one.totals)

    def test_wrap_at_32_bits(self):
        self.assertEqual(model.to_signed((1 << 31), 32), -(1 << 31))
        self.assertEqual(model.to_signed(0x1FFFFFFFF, 32), -1)


# DETECTION

class DetectionTest(unittest.TestCase):
    def test_local_maxima(self):
        magnitudes = [5, 4, 4, 6, 6, 2, 3, 3, 9]
        self.assertEqual(model.local_maxima(magnitudes), [0, 3, 6, 8])
        self.assertEqual(model.local_maxima([4, 4, 1]), [0])
        self.assertEqual(model.local_maxima([1, 4, 4]), [1])
        self.assertEqual(model.local_maxima([3, 5, 5]), [1])

    def test_edges_of_the_lag_range(self):
        totals = [0] * 2048
        totals[0] = -10
        totals[1] = 10
        totals[2046] = 7
        totals[2047] = 7
        self.assertEqual(model.local_maxima([abs(t) for t in totals]), [0, 2046])
        totals[2047] = -8
        self.assertEqual(model.local_maxima([abs(t) for t in totals])[-1], 2047)

    def test_floor_and_threshold(self):
        totals = [0] * 2048
        totals[10] = 1000
        totals[64] = -1984
        totals[500] = 1000
        detection = model.detect(totals, 0x10)
        self.assertEqual(detection.floor_sum, 2984)
        # 31744 x a > 16 x 2984 needs a > 1.504
        self.assertEqual([lag for lag, _ in detection.peaks], [64, 10, 500])

    def test_threshold_is_strict(self):
        totals = [0] * 2048
        totals[100] = 3968
        totals[1000] = 1
        floor_sum = 3969
        # 31744 x 1 = 31744 against M x 3969: M = 8 gives 31752, M = 7 gives 27783
        self.assertEqual(model.detect(totals, 8).peaks, [(100, 3968)])
        self.assertEqual(model.detect(totals, 7).peaks, [(100, 3968), (1000, 1)])
        self.assertEqual(model.detect(totals, 7).floor_sum, floor_sum)
        totals = [0] * 2048
        totals[100] = 1
        totals[1000] = 247
        # 31744 x 1 equals 128 x 248, and a peak exactly at the threshold is not kept
        self.assertEqual(model.detect(totals, 0x80).peaks, [(1000, 247)])
        self.assertEqual(model.detect(totals, 0x7F).peaks, [(1000, 247), (100, 1)])

    def test_list_order_and_length(self):
        totals = [0] * 2048
        for index in range(20):
            totals[100 + 10 * index] = 500 if index % 2 else -500
        totals[90] = 600
        totals[1500] = 600
        detection = model.detect(totals, 0)
        self.assertEqual(len(detection.peaks), 16)
        self.assertEqual(detection.peaks[:3], [(90, 600), (1500, 600), (100, 500)])
        self.assertEqual(detection.peaks[-1], (100 + 10 * 13, 500))

    def test_group_strengths(self):
        magnitudes = list(range(2048))
        state = model.LaneState()
        state.groups[1].enable = True
        state.groups[1].start = 2040
        state.groups[2].start = 100
        self.assertEqual(model.group_strengths(magnitudes, state), [0, 2047, 0, 0])


# ALLOCATION

class AllocationTest(unittest.TestCase):
    def test_placement_from_reset(self):
        trace = []
        state = model.allocate(model.LaneState(), [(500, 90), (1, 80), (2047, 70), (503, 60), (1000, 50), (1500, 40)], [0] * 4, 0x18, 2, trace)
        self.assertEqual(starts(state), [497, 0, 2040, 997])
        self.assertEqual(state.enables(), 0xF)
        self.assertEqual([action for _, action in trace], ["placed 0", "placed 1", "placed 2", "covered", "placed 3", "no target"])

    def test_too_close_for_a_free_group(self):
        state = lane_from_reset([(500, 90), (515, 80), (516, 70)])
        self.assertEqual(starts(state), [497, 513, 0, 0])
        self.assertEqual(state.enables(), 0x3)

    def test_margin_and_count(self):
        state = lane_from_reset([(500, 90), (1, 80), (2047, 70), (1000, 50)])
        strengths = [9000, 8000, 7000, 5000]

        # 16 x 7600 > 24 x 5000 by 1600, so the weakest group gets a count of 1
        state = model.allocate(state, [(1500, 7600), (1200, 7400)], strengths, 0x18, 2)
        self.assertEqual(starts(state), [497, 0, 2040, 997])
        self.assertEqual(counts(state), [0, 0, 0, 1])
        self.assertEqual(state.groups[3].pending_start, 1497)

        # Another candidate start restarts the count
        state = model.allocate(state, [(1501, 7600)], strengths, 0x18, 2)
        self.assertEqual(counts(state), [0, 0, 0, 1])
        self.assertEqual(state.groups[3].pending_start, 1498)

        # An evaluation that does not touch the group clears its count
        state = model.allocate(state, [], strengths, 0x18, 2)
        self.assertEqual(counts(state), [0, 0, 0, 0])

        for expected in (1, 2):
            state = model.allocate(state, [(1501, 7600)], strengths, 0x18, 3)
            self.assertEqual(counts(state), [0, 0, 0, expected])
            self.assertEqual(starts(state)[3], 997)
        state = model.allocate(state, [(1501, 7600)], strengths, 0x18, 3)
        self.assertEqual(starts(state), [497, 0, 2040, 1498])
        self.assertEqual(counts(state), [0, 0, 0, 0])

    def test_equal_is_not_beating(self):
        state = lane_from_reset([(100, 50)])
        state = model.allocate(state, [(110, 60)], [40, 0, 0, 0], 0x18, 1)
        self.assertEqual(starts(state)[0], 97)
        state = model.allocate(state, [(110, 61)], [40, 0, 0, 0], 0x18, 1)
        self.assertEqual(starts(state)[0], 107)

    def test_count_zero_acts_as_one(self):
        state = lane_from_reset([(100, 50)])
        state = model.allocate(state, [(110, 61)], [40, 0, 0, 0], 0x18, 0)
        self.assertEqual(starts(state)[0], 107)
        self.assertEqual(counts(state)[0], 0)

    def test_blocking_groups(self):
        # Groups at 297 and 317 leave no room for a candidate at 307 between them
        state = lane_from_reset([(1000, 2000), (1800, 1500), (300, 900), (320, 800)])
        self.assertEqual(starts(state), [997, 1797, 297, 317])
        strengths = [2000, 1500, 900, 800]

        trace = []
        state = model.allocate(state, [(310, 3000), (1900, 1000)], strengths, 0x18, 2, trace)
        self.assertEqual(trace, [(310, "pending 3"), (1900, "weaker than 2")])
        self.assertEqual(counts(state), [0, 0, 0, 1])
        self.assertEqual(state.enables(), 0xF)

        state = model.allocate(state, [(310, 3000)], strengths, 0x18, 2)
        self.assertEqual(state.enables(), 0xB)
        self.assertEqual(starts(state), [997, 1797, 297, 307])
        self.assertEqual(counts(state), [0, 0, 0, 0])
        self.assertEqual(state.tap_assignment(), 0xB << 44 | 307 << 33 | 297 << 22 | 1797 << 11 | 997)

        # The disabled group is placed again by a free peak, and a touched conflict blocks the next
        trace = []
        state = model.allocate(state, [(305, 1200), (1900, 1000), (1905, 900)], [2000, 1500, 0, 3000], 0x18, 2, trace)
        self.assertEqual(trace, [(305, "weaker than conflict"), (1900, "placed 2"), (1905, "conflict touched")])
        self.assertEqual(starts(state), [997, 1797, 1897, 307])
        self.assertEqual(state.enables(), 0xF)

    def test_move_with_blocking_in_one_evaluation(self):
        state = lane_from_reset([(1000, 2000), (1800, 1500), (300, 900), (320, 800)])
        state = model.allocate(state, [(310, 3000), (1900, 1000)], [2000, 1500, 900, 800], 0x18, 1)
        self.assertEqual(starts(state), [997, 1797, 1897, 307])
        self.assertEqual(state.enables(), 0xF)

    def test_candidate_must_beat_every_conflict(self):
        state = lane_from_reset([(100, 50), (200, 30), (400, 20), (420, 20)])
        self.assertEqual(starts(state), [97, 197, 397, 417])
        trace = []
        state = model.allocate(state, [(410, 100), (1000, 100)], [40, 30, 30, 70], 0x18, 2, trace)
        self.assertEqual(trace, [(410, "weaker than conflict"), (1000, "pending 1")])
        self.assertEqual(counts(state), [0, 1, 0, 0])

    def test_conflict_distance(self):
        state = lane_from_reset([(3, 10), (500, 9), (1000, 8), (2047, 7)])
        self.assertEqual(starts(state), [0, 497, 997, 2040])
        strengths = [9000, 8000, 7000, 6000]
        state = model.allocate(state, [(18, 100000), (2030, 100000), (19, 100000)], strengths, 0x18, 2)
        # A start 16 lags away is no conflict, so lag 19 takes the weakest group instead
        self.assertEqual(counts(state), [1, 0, 1, 1])
        self.assertEqual([g.pending_start for g in state.groups], [15, 0, 16, 2027])
        state = model.allocate(state, [(18, 100000), (2030, 100000)], strengths, 0x18, 2)
        self.assertEqual(starts(state), [15, 497, 997, 2027])

    def test_count_above_required_moves(self):
        state = lane_from_reset([(100, 50), (1000, 100), (1200, 100), (1400, 100)])
        state.groups[0].pending_start = 200
        state.groups[0].pending_count = 15
        state = model.allocate(state, [(203, 100)], [1, 50, 50, 50], 0x18, 2)
        self.assertEqual(starts(state), [200, 997, 1197, 1397])
        self.assertEqual(counts(state), [0, 0, 0, 0])

    def test_spacing_holds_under_random_evaluations(self):
        rng = random.Random(7)
        state = model.LaneState()
        for _ in range(3000):
            peaks = []
            for _ in range(int(rng.random() * 17)):
                lag = int(rng.random() * 2048)
                if all(abs(lag - other) > 1 for other, _ in peaks):
                    peaks.append((lag, int(rng.random() * 5000)))
            peaks.sort(key=lambda peak: (-peak[1], peak[0]))
            strengths = [int(rng.random() * 5000) for _ in range(4)]
            count = int(rng.random() * 4)
            before = state
            trace = []
            state = model.allocate(state, peaks, strengths, int(rng.random() * 64), count, trace)
            placed = [g.start for g in state.groups if g.enable]
            for index, first in enumerate(placed):
                self.assertTrue(0 <= first <= 2040)
                for second in placed[index + 1:]:
                    self.assertGreaterEqual(abs(first - second), 16)
            for _, action in trace:
                if action.startswith("moved"):
                    index = int(action.split()[1])
                    old = before.groups[index]
                    self.assertGreaterEqual(old.pending_count + 1, max(count, 1))
                    if count > 1:
                        self.assertEqual(old.pending_start, state.groups[index].start)
            self.assertTrue(all(g.pending_count <= 15 for g in state.groups))

    def test_register_views(self):
        state = model.LaneState()
        for index, (start, pending) in enumerate(((1, 2), (2040, 15), (3, 0), (1024, 7))):
            state.groups[index].enable = index != 2
            state.groups[index].start = start
            state.groups[index].pending_count = pending
            state.groups[index].pending_start = 5
        self.assertEqual(state.tap_assignment(), 0xB << 44 | 1024 << 33 | 3 << 22 | 2040 << 11 | 1)
        self.assertEqual(state.group_state_register(), 0xB | 2 << 4 | 15 << 8 | 0 << 12 | 7 << 16)
        self.assertEqual(state.group_lags_registers(), (1 | 2040 << 16, 3 | 1024 << 16))
        self.assertEqual(state.pending_starts(), 5 | 5 << 11 | 5 << 33)


# WHOLE BLOCK

class ProfilerTest(unittest.TestCase):
    def test_lanes_are_separate(self):
        window = make_cases.echo_window(random.Random(11), {300: 24, 900: 16})
        profiler = model.Profiler()
        result = profiler.run(4, [window], 0xA0)
        self.assertEqual(result.tap_assignment(), 0x3 << 44 | 897 << 11 | 297)
        self.assertEqual(result.peak_count_register(), 2 | 4 << 8)
        for lane in range(8):
            if lane != 4:
                self.assertEqual(profiler.lanes[lane].tap_assignment(), 0)

    def test_result_does_not_depend_on_columns(self):
        window = make_cases.echo_window(random.Random(12), {5: 16, 700: 24})
        taps = [model.Profiler(columns).run(0, [window]).tap_assignment() for columns in (6, 7, 8)]
        self.assertEqual(taps, [taps[2]] * 3)


# GENERATED CASES

class GeneratedCasesTest(unittest.TestCase):
    def test_regeneration_matches_committed_files(self):
        with tempfile.TemporaryDirectory() as directory:
            make_cases.make_all(directory)
            generated = sorted(os.path.relpath(os.path.join(path, name), directory) for path, _, names in os.walk(directory) for name in names)
            committed = sorted(os.path.relpath(os.path.join(path, name), CASES) for path, _, names in os.walk(CASES) for name in names if name.endswith(".hex"))
            self.assertEqual(generated, committed)
            for name in generated:
                with self.subTest(file=name):
                    self.assertTrue(filecmp.cmp(os.path.join(directory, name), os.path.join(CASES, name), shallow=False))

    def test_files_are_marked_and_small(self):
        total = 0
        for path, _, names in os.walk(CASES):
            for name in names:
                if not name.endswith(".hex"):
                    continue
                filename = os.path.join(path, name)
                total += os.path.getsize(filename)
                with open(filename) as handle:
                    self.assertEqual(handle.readline().rstrip("\n"), make_cases.HEADER)
        self.assertGreater(total, 0)
        self.assertLess(total, 5 << 20)


if __name__ == "__main__":
    unittest.main()
