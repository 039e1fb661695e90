diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -293,6 +293,124 @@
     return results
 
 
+# GROUP CLEAR CASES
+
+def clear_word(written, result, during, after):
+    return written | int(result.cleared) << 8 | during << 16 | after << 24
+
+
+def run_clear_case(directory, lane_enable, runs, writes, multiple, hysteresis=DEFAULT_HYSTERESIS):
+    """Runs round the lanes of lane_enable from core reset, one window a run. writes maps a run number to the
+    group_clear bits of a CONTROL write made after the previous run starts and before that run starts.
+    The same runs without any clear go to uncleared.hex."""
+    lanes = model.run_lanes(lane_enable, len(runs))
+    cache = {}
+    for window in runs:
+        if id(window) not in cache:
+            cache[id(window)] = model.correlate(window, 8)
+
+    profiler = model.Profiler(columns=8)
+    plain = model.Profiler(columns=8)
+    results = []
+    plain_results = []
+    clears = []
+    for index, (lane, window) in enumerate(zip(lanes, runs)):
+        correlations = [cache[id(window)]]
+        written = writes.get(index, 0)
+        profiler.write_control(written << 8 | 1)
+        profiler.start_run(lane)
+        during = profiler.clears_pending()
+        results.append(profiler.finish_run(correlations, multiple, hysteresis))
+        clears.append(clear_word(written, results[-1], during, profiler.clears_pending()))
+        plain_results.append(plain.run_correlated(lane, correlations, multiple, hysteresis))
+
+    os.makedirs(directory, exist_ok=True)
+    words = [word for window in runs for word in model.pack_window(window)]
+    write_hex(directory, "windows.hex", "capture words in delivery order, 128 per window, cap_data[511:0]", words, 128)
+
+    totals = [total for result in results for total in result.totals]
+    write_hex(directory, "banks.hex", "bank totals after each run, lags 0 to 2047, 32-bit two's complement", signed_words(totals, model.BANK_BITS), 8)
+
+    header = [len(runs), len(runs), lanes[0], 0, multiple, hysteresis, lane_enable, 0]
+    expect = header + [word for result in results for word in expect_block(result)]
+    write_hex(directory, "expect.hex", "case settings, then one block of 32 words per run", expect, 16)
+    uncleared = header + [word for result in plain_results for word in expect_block(result)]
+    write_hex(directory, "uncleared.hex", "the same runs without any group clear, as in expect.hex", uncleared, 16)
+    write_hex(directory, "clears.hex", "per run: clear bits written before the run, cleared, STATUS[25:18] during and after the run", clears, 8)
+    return results, plain_results
+
+
+def make_clear_lane(root):
+    """Lane 3 places two groups, then two more. A clear written during run 1 takes effect in run 2, whose
+    echoes have moved, and run 3 starts a move by hysteresis from the new groups."""
+    windows = [
+        echo_window(random.Random(21), {100: 24, 400: 18}),
+        echo_window(random.Random(22), {100: 24, 400: 18, 900: 16, 1300: 12}),
+        echo_window(random.Random(23), {250: 24, 1600: 18}),
+        echo_window(random.Random(24), {260: 24, 1600: 18}),
+    ]
+    results, plain = run_clear_case(os.path.join(root, "clear_lane"), 0x08, windows, {2: 0x08}, 0x80)
+    assert [sorted(lag for lag, _ in result.detection.peaks) for result in results] == [[100, 400], [100, 400, 900, 1300], [250, 1600], [260, 1600]]
+    assert [result.cleared for result in results] == [False, False, True, False]
+    assert results[0].tap_assignment() == tap(0x3, [97, 397, 0, 0])
+    assert results[1].tap_assignment() == tap(0xF, [97, 397, 897, 1297])
+
+    # Groups 2 and 3 keep their starts while disabled
+    assert results[2].tap_assignment() == tap(0x3, [247, 1597, 897, 1297])
+    assert results[2].strengths == [0, 0, 0, 0]
+    assert results[3].trace[0] == (260, "pending 0")
+    assert results[3].tap_assignment() == tap(0x3, [247, 1597, 897, 1297])
+    assert results[3].state.group_state_register() == 0x13
+
+    # Without the clear the old groups hold
+    assert plain[2].tap_assignment() == tap(0xF, [97, 397, 897, 1297])
+    assert plain[2].state.group_state_register() & 0xF == 0xF
+    for run in (2, 3):
+        assert plain[run].tap_assignment() != results[run].tap_assignment()
+    return results
+
+
+def make_clear_two_lanes(root):
+    """Lanes 1 and 6 each place groups over two runs. A write during run 3 (lane 6) clears lane 1 and lane 3,
+    which is not enabled. Both lanes then see moved echoes: lane 1 places from nothing, lane 6 holds."""
+    windows = [
+        echo_window(random.Random(31), {150: 24, 700: 18}),
+        echo_window(random.Random(32), {60: 24, 600: 18, 1200: 14}),
+        echo_window(random.Random(33), {150: 24, 700: 18, 1100: 16, 1800: 12}),
+        echo_window(random.Random(34), {60: 24, 600: 18, 1200: 14, 1700: 12}),
+        echo_window(random.Random(35), {500: 24, 1000: 18}),
+        echo_window(random.Random(36), {350: 24, 1400: 18}),
+    ]
+    results, plain = run_clear_case(os.path.join(root, "clear_two_lanes"), 0x42, windows, {4: 0x0A}, 0x80)
+    assert [result.lane for result in results] == [1, 6, 1, 6, 1, 6]
+    assert [result.cleared for result in results] == [False] * 4 + [True, False]
+    assert results[2].tap_assignment() == tap(0xF, [147, 697, 1097, 1797])
+    assert results[3].tap_assignment() == tap(0xF, [57, 597, 1197, 1697])
+    assert results[4].tap_assignment() == tap(0x3, [497, 997, 1097, 1797])
+    assert results[5].tap_assignment() == tap(0xF, [57, 597, 1197, 1697])
+    assert results[5].state.group_state_register() >> 4 != 0
+    assert plain[4].tap_assignment() == tap(0xF, [147, 697, 1097, 1797])
+    assert plain[5].tap_assignment() == results[5].tap_assignment()
+    return results
+
+
+def make_clear_all_lanes(root):
+    """Every lane places four groups in round one. A write of all eight clear bits during run 7 (lane 7) takes
+    effect in every run of round two, which all see the same two echoes."""
+    first = [echo_window(random.Random(40 + lane), {60 + 20 * lane: 24, 450 + 30 * lane: 18, 900 + 40 * lane: 16, 1400 + 25 * lane: 12}) for lane in range(model.LANES)]
+    moved = echo_window(random.Random(48), {300: 24, 1800: 18})
+    windows = first + [moved] * model.LANES
+    results, plain = run_clear_case(os.path.join(root, "clear_all_lanes"), 0xFF, windows, {8: 0xFF}, 0x80)
+    assert [result.lane for result in results] == list(range(8)) * 2
+    assert [result.cleared for result in results] == [False] * 8 + [True] * 8
+    for lane in range(model.LANES):
+        starts = [57 + 20 * lane, 447 + 30 * lane, 897 + 40 * lane, 1397 + 25 * lane]
+        assert results[lane].tap_assignment() == tap(0xF, starts)
+        assert results[8 + lane].tap_assignment() == tap(0x3, [297, 1797] + starts[2:])
+        assert plain[8 + lane].tap_assignment() == tap(0xF, starts)
+    return results
+
+
 # UNIT CASES FOR THE ALIGNER AND CORRELATOR
 
 def selected_passes(columns):
@@ -381,6 +499,9 @@
         "extreme": make_extreme(root),
         "conflicts": make_conflicts(root),
         "margins": make_margins(root),
+        "clear_lane": make_clear_lane(root),
+        "clear_two_lanes": make_clear_two_lanes(root),
+        "clear_all_lanes": make_clear_all_lanes(root),
     }
     window = random_window(random.Random(8))
     for columns in (6, 7, 8):
diff -ruN a/model/prp_model.py b/model/prp_model.py
--- a/model/prp_model.py
+++ b/model/prp_model.py
@@ -248,6 +248,10 @@
     def copy(self):
         return LaneState([Group(g.enable, g.start, g.pending_start, g.pending_count) for g in self.groups])
 
+    def cleared(self):
+        # Start and pending start stay as stored, because no rule reads them while enable and count are 0
+        return LaneState([Group(False, g.start, g.pending_start, 0) for g in self.groups])
+
     def enables(self):
         return sum(int(g.enable) << index for index, g in enumerate(self.groups))
 
@@ -294,9 +298,10 @@
     return 16 * magnitude > margin * strength
 
 
-def allocate(state, peaks, strengths, margin, count, trace=None):
-    """Runs one evaluation on a copy of the lane state and returns the copy."""
-    state = state.copy()
+def allocate(state, peaks, strengths, margin, count, trace=None, clear=False):
+    """Runs one evaluation on a copy of the lane state and returns the copy. With clear set, every group
+    starts disabled with a pending count of 0."""
+    state = state.cleared() if clear else state.copy()
     groups = state.groups
     required = max(count, 1)
     touched = [False] * GROUPS
@@ -371,6 +376,22 @@
     return state
 
 
+# SEQUENCING
+
+def run_lanes(lane_enable, count):
+    """Lanes of the first count runs after a core reset: round the enabled lanes in increasing order."""
+    if not lane_enable & 0xFF:
+        raise ValueError("no lane is enabled")
+    lanes = []
+    lane = 0
+    for _ in range(count):
+        while not (lane_enable >> lane) & 1:
+            lane = (lane + 1) % LANES
+        lanes.append(lane)
+        lane = (lane + 1) % LANES
+    return lanes
+
+
 # WHOLE BLOCK
 
 @dataclass
@@ -382,6 +403,7 @@
     state: LaneState
     saturated: bool
     trace: list
+    cleared: bool = False
 
     def tap_assignment(self):
         return self.state.tap_assignment()
@@ -395,21 +417,65 @@
 
 
 class Profiler:
+    """Runs one at a time. A run starts with start_run, which takes the lane's group clear request, and ends
+    with finish_run, which stores the evaluation. run_correlated does both."""
+
     def __init__(self, columns=8):
         self.columns = columns
-        self.lanes = [LaneState() for _ in range(LANES)]
-
-    def run(self, lane, windows, multiple=0x40, hysteresis=0x218):
-        correlations = [correlate(window, self.columns) for window in windows]
-        return self.run_correlated(lane, correlations, multiple, hysteresis)
+        self.core_reset()
 
-    def run_correlated(self, lane, correlations, multiple=0x40, hysteresis=0x218):
+    def core_reset(self):
+        self.lanes = [LaneState() for _ in range(LANES)]
+        self.run_enable = False
+        self.clear_requests = 0
+        self.run_lane = 0
+        self.run_clear = False
+
+    # Registers
+    def write_control(self, value):
+        self.run_enable = bool(value & 1)
+        self.clear_requests |= (value >> 8) & 0xFF
+
+    def read_control(self):
+        return int(self.run_enable)
+
+    def clears_pending(self):
+        """STATUS bits 25:18."""
+        pending = self.clear_requests
+        if self.run_clear:
+            pending |= 1 << self.run_lane
+        return pending
+
+    def start_run(self, lane, control=None):
+        """control is a CONTROL write in the start cycle. It lands after the copy, so its clear waits for the
+        next run of the lane."""
+        self.run_lane = lane
+        self.run_clear = bool((self.clear_requests >> lane) & 1)
+        self.clear_requests &= ~(1 << lane)
+        if control is not None:
+            self.write_control(control)
+
+    def finish_run(self, correlations, multiple=0x40, hysteresis=0x218):
+        lane = self.run_lane
+        clear = self.run_clear
         totals = bank_totals(correlations)
         detection = detect(totals, multiple)
-        strengths = group_strengths(detection.magnitudes, self.lanes[lane])
+        loaded = self.lanes[lane].cleared() if clear else self.lanes[lane]
+        strengths = group_strengths(detection.magnitudes, loaded)
         trace = []
         margin = hysteresis & 0xFF
         count = (hysteresis >> 8) & 0xF
-        self.lanes[lane] = allocate(self.lanes[lane], detection.peaks, strengths, margin, count, trace)
+        self.lanes[lane] = allocate(self.lanes[lane], detection.peaks, strengths, margin, count, trace, clear)
+
+        # Store: the run copy falls with the new groups
+        self.run_clear = False
         saturated = any(c.saturated for c in correlations)
-        return RunResult(lane, totals, detection, strengths, self.lanes[lane].copy(), saturated, trace)
+        return RunResult(lane, totals, detection, strengths, self.lanes[lane].copy(), saturated, trace, clear)
+
+    def run(self, lane, windows, multiple=0x40, hysteresis=0x218):
+        correlations = [correlate(window, self.columns) for window in windows]
+        return self.run_correlated(lane, correlations, multiple, hysteresis)
+
+    def run_correlated(self, lane, correlations, multiple=0x40, hysteresis=0x218):
+        self.start_run(lane)
+        return self.finish_run(correlations, multiple, hysteresis)
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -438,6 +438,188 @@
         self.assertEqual(taps, [taps[2]] * 3)
 
 
+# GROUP CLEAR
+
+def four_groups():
+    state = lane_from_reset([(100, 50), (600, 40), (1100, 30), (1600, 20)])
+    state.groups[3].pending_start = 1700
+    state.groups[3].pending_count = 1
+    return state
+
+
+def peak_totals(peaks):
+    totals = [0] * model.LAGS
+    for lag, magnitude in peaks.items():
+        totals[lag] = magnitude
+    return [model.Correlation(8, totals, [], False)]
+
+
+class GroupClearTest(unittest.TestCase):
+    def test_clear_places_from_nothing(self):
+        state = four_groups()
+        peaks = [(300, 90), (310, 80), (1605, 70)]
+        trace = []
+        cleared = model.allocate(state, peaks, [10 ** 9] * 4, 0x18, 2, trace, clear=True)
+        fresh = model.allocate(model.LaneState(), peaks, [0] * 4, 0x18, 2)
+        self.assertEqual(trace, [(300, "placed 0"), (310, "conflict touched"), (1605, "placed 1")])
+        self.assertEqual(cleared.enables(), fresh.enables())
+        self.assertEqual(starts(cleared)[:2], starts(fresh)[:2])
+        self.assertEqual(starts(cleared), [297, 1602, 1097, 1597])
+        self.assertEqual(counts(cleared), [0, 0, 0, 0])
+        self.assertEqual(cleared.tap_assignment(), 0x3 << 44 | 1597 << 33 | 1097 << 22 | 1602 << 11 | 297)
+
+        # The same peaks without the clear only start a count
+        kept = model.allocate(state, peaks, [50, 40, 30, 20], 0x18, 2)
+        self.assertEqual(starts(kept), [97, 597, 1097, 1597])
+        self.assertEqual(kept.enables(), 0xF)
+
+    def test_clear_without_peaks(self):
+        state = four_groups()
+        cleared = model.allocate(state, [], [1, 2, 3, 4], 0x18, 2, clear=True)
+        self.assertEqual(cleared.enables(), 0)
+        self.assertEqual(cleared.group_state_register(), 0)
+        self.assertEqual(cleared.pending_starts(), 0)
+        self.assertEqual(starts(cleared), [97, 597, 1097, 1597])
+        self.assertEqual(cleared.groups[3].pending_start, 1700)
+        self.assertEqual(state.enables(), 0xF)
+
+    def test_clear_under_random_states(self):
+        rng = random.Random(17)
+        state = model.LaneState()
+        for _ in range(500):
+            peaks = []
+            for _ in range(int(rng.random() * 8)):
+                lag = int(rng.random() * 2048)
+                if all(abs(lag - other) > 1 for other, _ in peaks):
+                    peaks.append((lag, 1 + int(rng.random() * 5000)))
+            peaks.sort(key=lambda peak: (-peak[1], peak[0]))
+            strengths = [int(rng.random() * 5000) for _ in range(4)]
+            count = int(rng.random() * 4)
+            margin = int(rng.random() * 64)
+            if rng.random() < 0.2:
+                cleared = model.allocate(state, peaks, strengths, margin, count, clear=True)
+                fresh = model.allocate(model.LaneState(), peaks, [0] * 4, margin, count)
+                self.assertEqual(cleared.enables(), fresh.enables())
+                self.assertEqual(counts(cleared), [0, 0, 0, 0])
+                for index, g in enumerate(cleared.groups):
+                    expected = fresh.groups[index].start if g.enable else state.groups[index].start
+                    self.assertEqual(g.start, expected)
+                state = cleared
+            else:
+                state = model.allocate(state, peaks, strengths, margin, count)
+
+    def test_run_lanes(self):
+        self.assertEqual(model.run_lanes(0x42, 5), [1, 6, 1, 6, 1])
+        self.assertEqual(model.run_lanes(0x80, 2), [7, 7])
+        self.assertEqual(model.run_lanes(0xFF, 10), list(range(8)) + [0, 1])
+
+    def test_write_during_own_run_waits(self):
+        profiler = model.Profiler()
+        profiler.run_correlated(2, peak_totals({100: 500, 900: 400}))
+        profiler.start_run(2)
+        profiler.write_control(0x401)
+        self.assertEqual(profiler.clears_pending(), 0x04)
+        result = profiler.finish_run(peak_totals({300: 500}))
+        self.assertFalse(result.cleared)
+        self.assertEqual(result.state.enables(), 0x7)
+        self.assertEqual(profiler.clears_pending(), 0x04)
+        result = profiler.run_correlated(2, peak_totals({300: 500}))
+        self.assertTrue(result.cleared)
+        self.assertEqual(result.tap_assignment(), 0x1 << 44 | 297 << 22 | 897 << 11 | 297)
+        self.assertEqual(profiler.clears_pending(), 0)
+
+    def test_write_in_start_cycle(self):
+        profiler = model.Profiler()
+        profiler.start_run(0, control=0x101)
+        self.assertFalse(profiler.run_clear)
+        self.assertEqual(profiler.clears_pending(), 0x01)
+        profiler.finish_run(peak_totals({100: 500}))
+        self.assertTrue(profiler.run_correlated(0, peak_totals({100: 500})).cleared)
+
+        # With a request already held, both runs clear
+        profiler.write_control(0x101)
+        profiler.start_run(0, control=0x101)
+        self.assertTrue(profiler.finish_run(peak_totals({100: 500})).cleared)
+        self.assertTrue(profiler.run_correlated(0, peak_totals({100: 500})).cleared)
+        self.assertFalse(profiler.run_correlated(0, peak_totals({100: 500})).cleared)
+
+    def test_status_falls_with_the_store(self):
+        profiler = model.Profiler()
+        profiler.run_correlated(5, peak_totals({100: 500, 900: 400}))
+        profiler.write_control(0x2001)
+        self.assertEqual(profiler.clears_pending(), 0x20)
+        profiler.start_run(5)
+        self.assertEqual(profiler.clear_requests, 0)
+        self.assertEqual(profiler.clears_pending(), 0x20)
+        self.assertEqual(profiler.lanes[5].enables(), 0x3)
+        profiler.finish_run(peak_totals({1500: 500}))
+        self.assertEqual(profiler.clears_pending(), 0)
+        self.assertEqual(profiler.lanes[5].enables(), 0x1)
+        self.assertEqual(profiler.lanes[5].group_lags_registers(), (1497 | 897 << 16, 0))
+
+    def test_read_modify_write_never_requests_again(self):
+        profiler = model.Profiler()
+        profiler.run_correlated(0, peak_totals({100: 500}))
+        profiler.write_control(0x101)
+        value = profiler.read_control()
+        self.assertEqual(value, 0x1)
+
+        # Lane 0's clear is taken between the read and the write
+        profiler.start_run(0)
+        profiler.write_control(value | 0x800)
+        self.assertEqual(profiler.clear_requests, 0x08)
+        self.assertTrue(profiler.finish_run(peak_totals({400: 500})).cleared)
+        self.assertFalse(profiler.run_correlated(0, peak_totals({400: 500})).cleared)
+        self.assertEqual(profiler.clears_pending(), 0x08)
+
+    def test_other_lane_and_lane_not_enabled(self):
+        profiler = model.Profiler()
+        for lane in model.run_lanes(0x05, 2):
+            profiler.run_correlated(lane, peak_totals({100 + 200 * lane: 500}))
+        profiler.start_run(0)
+        profiler.write_control(0x2401)
+        self.assertFalse(profiler.finish_run(peak_totals({700: 500})).cleared)
+        self.assertEqual(profiler.lanes[0].enables(), 0x3)
+        self.assertTrue(profiler.run_correlated(2, peak_totals({700: 500})).cleared)
+        self.assertEqual(profiler.lanes[2].tap_assignment(), 0x1 << 44 | 697)
+        for lane in model.run_lanes(0x05, 4):
+            self.assertFalse(profiler.run_correlated(lane, peak_totals({700: 500})).cleared)
+        self.assertEqual(profiler.clears_pending(), 0x20)
+
+    def test_run_enable_cleared_holds_requests(self):
+        profiler = model.Profiler()
+        profiler.write_control(0x0300)
+        self.assertEqual(profiler.read_control(), 0)
+        profiler.write_control(0x0000)
+        profiler.write_control(0x0001)
+        self.assertEqual(profiler.clears_pending(), 0x03)
+
+    def test_all_lanes_at_once(self):
+        profiler = model.Profiler()
+        lanes = model.run_lanes(0xFF, 16)
+        cleared = []
+        for index, lane in enumerate(lanes):
+            profiler.start_run(lane)
+            if index == 3:
+                profiler.write_control(0xFF01)
+                self.assertEqual(profiler.clears_pending(), 0xFF)
+            cleared.append(profiler.finish_run(peak_totals({100: 500})).cleared)
+        self.assertEqual(cleared, [False] * 4 + [True] * 4 + [True] * 4 + [False] * 4)
+        self.assertEqual(profiler.clears_pending(), 0)
+
+    def test_core_reset_drops_requests(self):
+        profiler = model.Profiler()
+        profiler.run_correlated(1, peak_totals({100: 500}))
+        profiler.write_control(0x0301)
+        profiler.start_run(1)
+        profiler.core_reset()
+        self.assertEqual(profiler.clears_pending(), 0)
+        self.assertEqual(profiler.read_control(), 0)
+        self.assertEqual(profiler.lanes[1].enables(), 0)
+        self.assertFalse(profiler.run_correlated(0, peak_totals({100: 500})).cleared)
+        self.assertFalse(profiler.run_correlated(1, peak_totals({100: 500})).cleared)
+
+
 # GENERATED CASES
 
 class GeneratedCasesTest(unittest.TestCase):
