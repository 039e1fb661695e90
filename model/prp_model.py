from dataclasses import dataclass, field
from operator import mul

SYMBOLS_PER_WORD = 64
WORDS = 128
SYMBOLS = SYMBOLS_PER_WORD * WORDS
LAGS = 2048
LANES = 8
GROUPS = 4
GROUP_SPAN = 8
GROUP_SPACING = 16
GROUP_START_MAX = LAGS - GROUP_SPAN
PEAK_OFFSET = 3
PEAK_LIST_SIZE = 16
FLOOR_FIRST_LAG = 64
FLOOR_SCALE = 31744  # 1984 lags x 16 for the 4.4 multiple
COUNT_LIMIT = 15
COLUMN_SUM_BITS = 14
PASS_TOTAL_BITS = 22
BANK_BITS = 32
FLOOR_SUM_BITS = 42
LAG_BITS = 11
ERROR_MIN = -32
ERROR_MAX = 31

# The lowest decision read lies at most 2047 + 7 symbols below the current word
DECISION_PAD = 34 * SYMBOLS_PER_WORD


# NUMBER FORMATS

def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def to_signed(value, bits):
    value = to_unsigned(value, bits)
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if value > high:
        return high, True
    if value < low:
        return low, True
    return value, False


def level(code):
    return 2 * code - 3


# WINDOW AND WORD FORMAT

class Window:
    def __init__(self, codes, errors):
        codes = list(codes)
        errors = list(errors)
        if len(codes) != SYMBOLS or len(errors) != SYMBOLS:
            raise ValueError("a window holds 8192 decisions and 8192 errors")
        if any(code not in (0, 1, 2, 3) for code in codes):
            raise ValueError("decision codes are 0 to 3")
        if any(error < ERROR_MIN or error > ERROR_MAX for error in errors):
            raise ValueError("errors lie between -32 and +31")
        self.codes = codes
        self.errors = errors
        self.levels = [level(code) for code in codes]

    def word_errors(self, word):
        first = word * SYMBOLS_PER_WORD
        return self.errors[first:first + SYMBOLS_PER_WORD]


def pack_word(codes, errors):
    value = 0
    for j in range(SYMBOLS_PER_WORD):
        value |= (codes[j] & 3) << (2 * j)
        value |= to_unsigned(errors[j], 6) << (128 + 6 * j)
    return value


def unpack_word(value):
    codes = [(value >> (2 * j)) & 3 for j in range(SYMBOLS_PER_WORD)]
    errors = [to_signed(value >> (128 + 6 * j), 6) for j in range(SYMBOLS_PER_WORD)]
    return codes, errors


def pack_window(window):
    words = []
    for word in range(WORDS):
        first = word * SYMBOLS_PER_WORD
        last = first + SYMBOLS_PER_WORD
        words.append(pack_word(window.codes[first:last], window.errors[first:last]))
    return words


def unpack_window(words):
    codes = []
    errors = []
    for value in words:
        word_codes, word_errors = unpack_word(value)
        codes += word_codes
        errors += word_errors
    return Window(codes, errors)


# ALIGNER AND CORRELATOR

def pass_count(columns):
    return -(-LAGS // columns)


def decision_source(levels, wrap):
    # With wrap set, a decision word below 0 reads the row that the 7-bit
    # macro address gives. This is the fault that the valid bits prevent.
    if wrap:
        return levels[SYMBOLS - DECISION_PAD:] + levels
    return [0] * DECISION_PAD + levels


def aligner_window(window, word, base, columns, wrap=False):
    offset, shift = divmod(base, SYMBOLS_PER_WORD)
    first = SYMBOLS_PER_WORD * (word - offset) - shift - (columns - 1)
    length = SYMBOLS_PER_WORD + columns - 1
    source = decision_source(window.levels, wrap)
    levels = source[DECISION_PAD + first:DECISION_PAD + first + length]
    valid = [first + index >= 0 for index in range(length)]
    if not wrap:
        levels = [value if ok else 0 for value, ok in zip(levels, valid)]
    return levels, valid


def column_sums(window, columns, pass_number, wrap=False, source=None):
    if source is None:
        source = decision_source(window.levels, wrap)
    base = columns * pass_number
    offset, shift = divmod(base, SYMBOLS_PER_WORD)
    length = SYMBOLS_PER_WORD + columns - 1
    sums = []
    for word in range(WORDS):
        first = SYMBOLS_PER_WORD * (word - offset) - shift - (columns - 1)
        decisions = source[DECISION_PAD + first:DECISION_PAD + first + length]
        errors = window.word_errors(word)
        row = []
        for column in range(columns):
            start = columns - 1 - column
            row.append(sum(map(mul, errors, decisions[start:start + SYMBOLS_PER_WORD])))
        sums.append(row)
    return sums


def accumulate_pass(sums_by_word, columns):
    totals = [0] * columns
    saturated = False
    for row in sums_by_word:
        for column in range(columns):
            totals[column], clamped = saturate(totals[column] + row[column], PASS_TOTAL_BITS)
            saturated = saturated or clamped
    return totals, saturated


@dataclass
class Correlation:
    columns: int
    lags: list
    pass_totals: list
    saturated: bool


def correlate(window, columns=8, wrap=False):
    if columns not in (6, 7, 8):
        raise ValueError("lag columns are 6, 7 or 8")
    source = decision_source(window.levels, wrap)
    lags = [0] * LAGS
    pass_totals = []
    saturated = False
    for pass_number in range(pass_count(columns)):
        sums = column_sums(window, columns, pass_number, wrap, source)
        totals, clamped = accumulate_pass(sums, columns)
        saturated = saturated or clamped
        pass_totals.append(totals)
        for column, total in enumerate(totals):
            lag = columns * pass_number + column
            if lag < LAGS:
                lags[lag] = total
    return Correlation(columns, lags, pass_totals, saturated)


# ACCUMULATOR BANKS

def bank_totals(correlations):
    totals = list(correlations[0].lags)
    for correlation in correlations[1:]:
        totals = [to_signed(total + value, BANK_BITS) for total, value in zip(totals, correlation.lags)]
    return totals


# DETECTOR

@dataclass
class Detection:
    magnitudes: list
    floor_sum: int
    maxima: list
    peaks: list


def local_maxima(magnitudes):
    # Lag 0 has no lower neighbour and lag 2047 no upper one, so that comparison is dropped
    maxima = []
    last = len(magnitudes) - 1
    for lag, value in enumerate(magnitudes):
        above_lower = lag == 0 or value > magnitudes[lag - 1]
        above_upper = lag == last or value >= magnitudes[lag + 1]
        if above_lower and above_upper:
            maxima.append(lag)
    return maxima


def detect(totals, multiple):
    magnitudes = [abs(total) for total in totals]
    floor_sum = sum(magnitudes[FLOOR_FIRST_LAG:])
    maxima = local_maxima(magnitudes)
    kept = [lag for lag in maxima if FLOOR_SCALE * magnitudes[lag] > multiple * floor_sum]
    kept.sort(key=lambda lag: (-magnitudes[lag], lag))
    peaks = [(lag, magnitudes[lag]) for lag in kept[:PEAK_LIST_SIZE]]
    return Detection(magnitudes, floor_sum, maxima, peaks)


# ALLOCATOR

@dataclass
class Group:
    enable: bool = False
    start: int = 0
    pending_start: int = 0
    pending_count: int = 0


@dataclass
class LaneState:
    groups: list = field(default_factory=lambda: [Group() for _ in range(GROUPS)])

    def copy(self):
        return LaneState([Group(g.enable, g.start, g.pending_start, g.pending_count) for g in self.groups])

    def enables(self):
        return sum(int(g.enable) << index for index, g in enumerate(self.groups))

    def tap_assignment(self):
        value = self.enables() << (GROUPS * LAG_BITS)
        for index, g in enumerate(self.groups):
            value |= g.start << (index * LAG_BITS)
        return value

    def group_state_register(self):
        value = self.enables()
        for index, g in enumerate(self.groups):
            value |= g.pending_count << (4 + 4 * index)
        return value

    def group_lags_registers(self):
        starts = [g.start for g in self.groups]
        return starts[0] | starts[1] << 16, starts[2] | starts[3] << 16

    def pending_starts(self):
        # Pending starts are meaningful only while the count is above 0
        value = 0
        for index, g in enumerate(self.groups):
            if g.pending_count:
                value |= g.pending_start << (index * LAG_BITS)
        return value


def group_strengths(magnitudes, state):
    strengths = []
    for g in state.groups:
        if g.enable:
            strengths.append(max(magnitudes[g.start:g.start + GROUP_SPAN]))
        else:
            strengths.append(0)
    return strengths


def candidate_start(lag):
    return min(max(lag - PEAK_OFFSET, 0), GROUP_START_MAX)


def beats(magnitude, strength, margin):
    return 16 * magnitude > margin * strength


def allocate(state, peaks, strengths, margin, count, trace=None):
    """Runs one evaluation on a copy of the lane state and returns the copy."""
    state = state.copy()
    groups = state.groups
    required = max(count, 1)
    touched = [False] * GROUPS

    def note(lag, action):
        if trace is not None:
            trace.append((lag, action))

    for lag, magnitude in peaks:
        if any(g.enable and g.start <= lag <= g.start + GROUP_SPAN - 1 for g in groups):
            note(lag, "covered")
            continue

        candidate = candidate_start(lag)
        conflicts = [i for i, g in enumerate(groups) if g.enable and abs(g.start - candidate) < GROUP_SPACING]

        # Placement in a free group
        if not conflicts:
            disabled = [i for i, g in enumerate(groups) if not g.enable]
            if disabled:
                g = groups[disabled[0]]
                g.enable = True
                g.start = candidate
                g.pending_count = 0
                touched[disabled[0]] = True
                note(lag, f"placed {disabled[0]}")
                continue

        # Target selection
        if not conflicts:
            untouched = [i for i in range(GROUPS) if groups[i].enable and not touched[i]]
            if not untouched:
                note(lag, "no target")
                continue
            target = min(untouched, key=lambda i: (strengths[i], i))
            if not beats(magnitude, strengths[target], margin):
                note(lag, f"weaker than {target}")
                continue
        else:
            if any(touched[i] for i in conflicts):
                note(lag, "conflict touched")
                continue
            target = min(conflicts, key=lambda i: (strengths[i], i))
            if not all(beats(magnitude, strengths[i], margin) for i in conflicts):
                note(lag, "weaker than conflict")
                continue

        # Hysteresis count
        touched[target] = True
        g = groups[target]
        if g.pending_count > 0 and g.pending_start == candidate:
            g.pending_count = min(g.pending_count + 1, COUNT_LIMIT)
        else:
            g.pending_start = candidate
            g.pending_count = 1
        if g.pending_count < required:
            note(lag, f"pending {target}")
            continue

        # Move
        g.start = candidate
        g.pending_count = 0
        for i in conflicts:
            if i != target:
                groups[i].enable = False
                groups[i].pending_count = 0
        note(lag, f"moved {target}")

    for i in range(GROUPS):
        if not touched[i]:
            groups[i].pending_count = 0
    return state


# WHOLE BLOCK

@dataclass
class RunResult:
    lane: int
    totals: list
    detection: Detection
    strengths: list
    state: LaneState
    saturated: bool
    trace: list

    def tap_assignment(self):
        return self.state.tap_assignment()

    def peak_count_register(self):
        return len(self.detection.peaks) | self.lane << 8

    def floor_sum_registers(self):
        floor_sum = self.detection.floor_sum
        return floor_sum & 0xFFFFFFFF, (floor_sum >> 32) & ((1 << (FLOOR_SUM_BITS - 32)) - 1)


class Profiler:
    def __init__(self, columns=8):
        self.columns = columns
        self.lanes = [LaneState() for _ in range(LANES)]

    def run(self, lane, windows, multiple=0x40, hysteresis=0x218):
        correlations = [correlate(window, self.columns) for window in windows]
        return self.run_correlated(lane, correlations, multiple, hysteresis)

    def run_correlated(self, lane, correlations, multiple=0x40, hysteresis=0x218):
        totals = bank_totals(correlations)
        detection = detect(totals, multiple)
        strengths = group_strengths(detection.magnitudes, self.lanes[lane])
        trace = []
        margin = hysteresis & 0xFF
        count = (hysteresis >> 8) & 0xF
        self.lanes[lane] = allocate(self.lanes[lane], detection.peaks, strengths, margin, count, trace)
        saturated = any(c.saturated for c in correlations)
        return RunResult(lane, totals, detection, strengths, self.lanes[lane].copy(), saturated, trace)
