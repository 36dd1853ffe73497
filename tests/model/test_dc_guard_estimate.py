# ============================================================================
# test_dc_guard_estimate.py : held DC from the guard and its copy
# ============================================================================

import math

import numpy as np
import pytest

EARLY = 4
SEED = 11
LEVEL = 300                 # signal rms per axis in ADC codes

# Front end section 4.2.2.1, count table
COUNTS = {
    128: {"length": 64, "segment": (60, 123), "copies": (1084, 1147),
          "estimate": 1147, "load": 119, "weight": 4096, "shift_max": 2},
    64:  {"length": 27, "segment": (33, 59), "copies": (1057, 1083),
          "estimate": 1083, "load": 55, "weight": 9709, "shift_max": 4},
}
TABLE_MAX   = {128: 20428, 64: 48422}
COUNT_LAST  = 2047
MARGIN      = 4             # segment end before the guard's end
COPY        = 1024
ACC_MAX     = (1 << 30) - 1
ACC_MIN     = -(1 << 30)
HALF        = 1 << 12
BIN         = 1 << 14       # NCO word of one bin


# ----------------------------------------------------------------------------
# Held DC, restated from the text
# ----------------------------------------------------------------------------

def cotangent(guard, index):
    """T_G[a'], rounded half up, 0 below a' = 64."""
    if index < 64:
        return 0
    return math.floor(COUNTS[guard]["weight"] / math.tan(math.pi * (index + 0.5) / 1024) + 0.5)


def estimate(guard, word, sums, differences):
    """R per axis in accumulator units, or None within 1/16 bin of a bin."""
    a = (int(word) >> 4) & 1023
    if a >> 6 in (0, 15):
        return None
    b = cotangent(guard, a if a < 512 else 1023 - a)
    if a >= 512:
        b = -b
    weight = COUNTS[guard]["weight"]
    p_i = weight * sums[0] - b * differences[1]
    p_q = weight * sums[1] + b * differences[0]
    return (p_i >> 2) + HALF, (p_q >> 2) + HALF


def saturate(value, low, high):
    return max(low, min(high, value))


class HeldDc:
    """Accumulator of both axes by the events and counts of the text."""

    def __init__(self):
        self.acc = [0, 0]
        self.hold = False
        self.count = COUNT_LAST
        self.updates = 0
        self.pending = None
        self.guard = 128
        self.word = 0
        self.sums = [0, 0]
        self.differences = [0, 0]

    def apply(self, word, marked, guard):
        self.word = int(word)
        if not marked:
            self.hold = False
            self.pending = None
            return
        if not self.hold:
            self.updates = 0
        self.hold = True
        self.count = 0
        self.sums = [0, 0]
        self.differences = [0, 0]
        self.guard = int(guard)

    def sample(self, code_i, code_q, disc=False, freeze=False):
        codes = (int(code_i), int(code_q))
        used = [value >> 13 for value in self.acc]
        if self.hold and not disc:
            self.held_sample(codes, freeze)
        elif not freeze:
            self.acc = [acc + 16 * c - u for acc, c, u in zip(self.acc, codes, used)]
        if disc:
            self.hold = False
            self.pending = None
            if not freeze:
                self.acc = [0, 0]
        return tuple(self.acc)

    def held_sample(self, codes, freeze):
        counts = COUNTS[self.guard]
        k = self.count
        first, last = counts["segment"]
        if first <= k <= last:
            for axis in (0, 1):
                self.sums[axis] += codes[axis]
                self.differences[axis] -= codes[axis]
        first, last = counts["copies"]
        if first <= k <= last:
            for axis in (0, 1):
                self.sums[axis] += codes[axis]
                self.differences[axis] += codes[axis]
        if k == counts["estimate"]:
            value = estimate(self.guard, self.word, self.sums, self.differences)
            if value is not None:
                shift = min(self.updates, counts["shift_max"])
                self.pending = [saturate(acc + ((r - acc) >> shift), ACC_MIN, ACC_MAX)
                                for acc, r in zip(self.acc, value)]
        if k == counts["load"] and self.pending is not None:
            if not freeze:
                self.acc = list(self.pending)
                self.updates += 1
            self.pending = None
        self.count = min(k + 1, COUNT_LAST)


def restated(codes_i, codes_q, events, disc=(), freeze=()):
    """acc after every sample. events maps a sample to (word, marked, guard)."""
    unit = HeldDc()
    flags, frozen = set(disc), set(freeze)
    out = np.zeros((codes_i.size, 2), dtype=np.int64)
    for n in range(codes_i.size):
        if n in events:
            unit.apply(*events[n])
        out[n] = unit.sample(codes_i[n], codes_q[n], n in flags, n in frozen)
    return out


# ----------------------------------------------------------------------------
# Front end of the model
# ----------------------------------------------------------------------------

def recording_front_end(cofdm):
    """The model's front end, noting each request that it applies."""
    frontend = cofdm("frontend")

    class Recording(frontend.FrontEnd):
        def reset(self):
            super().reset()
            self.latest = None
            self.requests = []
            self.events = {}
            self.accs = []

        def schedule(self, at, word, lock=False, guard=128):
            self.latest = (int(at), int(word), bool(lock), int(guard))
            self.requests.append(self.latest)
            super().schedule(at, word, lock, guard)

        def step(self, n, code_i, code_q, disc=False):
            if self.latest is not None and self.latest[0] == n:
                self.events[n] = self.latest[1:]
                self.latest = None
            out = super().step(n, code_i, code_q, disc)
            self.accs.append((self.dc_i, self.dc_q))
            return out

    return Recording(fixed=True)


def front_end_run(cofdm, codes_i, codes_q, events, disc=(), freeze=()):
    """acc after every sample, with each word requested just before it applies."""
    unit = recording_front_end(cofdm)
    flags = set(disc)
    frozen = sorted(freeze)
    if frozen:
        unit.control(frozen[0], True, False)
        unit.control(frozen[-1] + 1, False, False)
    for n in range(codes_i.size):
        if n in events:
            word, marked, guard = events[n]
            unit.schedule(n, word, marked, guard)
        unit.step(n, int(codes_i[n]), int(codes_q[n]), n in flags)
    return np.asarray(unit.accs, dtype=np.int64), unit


# ----------------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------------

def word_of(integer, fraction_step):
    """NCO word of integer + (fraction_step + 0.5) / 1024 bin, so that the
    table's cotangent is that of the word itself."""
    return integer * BIN + 16 * fraction_step + 8


def offset_of(word):
    return word / BIN


def camera_codes(guard, symbols, offset, dc, lead=600, level=LEVEL, seed=SEED, dcs=None):
    """Codes of a signal whose guard repeats 1,024 samples later turned by
    the carrier offset, plus the ADC's DC, and the boundary of each symbol.
    dcs gives a DC per symbol in place of dc."""
    length = 1024 + guard
    rng = np.random.default_rng(seed)
    total = lead + symbols * length + 200
    signal = np.zeros(total, dtype=np.complex128)
    boundaries = [lead + s * length for s in range(symbols)]
    for b in boundaries:
        body = level * (rng.standard_normal(1024) + 1j * rng.standard_normal(1024))
        signal[b:b + length] = np.concatenate([body[-guard:], body])
    signal *= np.exp(2j * np.pi * offset * np.arange(total) / 1024)
    offsets = np.zeros(total, dtype=np.complex128) + complex(*dc)
    if dcs is not None:
        for b, value in zip(boundaries, dcs):
            offsets[b:] = complex(*value)
    values = signal + offsets
    codes_i = np.clip(np.round(values.real), -2048, 2047).astype(np.int64)
    codes_q = np.clip(np.round(values.imag), -2048, 2047).astype(np.int64)
    return codes_i, codes_q, boundaries


def marked(boundaries, word, guard):
    return {b: (word, True, guard) for b in boundaries}


def ideal_estimate(codes_i, codes_q, boundary, guard, word):
    """(S1 - c S0) / (L (1 - c)) in codes over the segment of the text, with
    c the turn of the word."""
    first, last = COUNTS[guard]["segment"]
    length = COUNTS[guard]["length"]
    codes = codes_i + 1j * codes_q
    s0 = codes[boundary + first:boundary + last + 1].sum()
    s1 = codes[boundary + first + COPY:boundary + last + 1 + COPY].sum()
    turn = np.exp(2j * np.pi * offset_of(word))
    return (s1 - turn * s0) / (length * (1 - turn))


# ----------------------------------------------------------------------------
# Counts of the text
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("guard", [128, 64])
def test_count_table_follows_the_rules(guard):
    counts = COUNTS[guard]
    length = counts["length"]
    last = guard - 1 - MARGIN
    assert counts["segment"] == (last - length + 1, last)
    assert counts["copies"] == (last - length + 1 + COPY, last + COPY)
    assert counts["estimate"] == last + COPY
    assert counts["load"] == guard - 9
    assert counts["weight"] == math.floor((1 << 19) / (2 * length) + 0.5)
    # the segment starts after an echo of 60 or 33 samples
    assert counts["segment"][0] == {128: 60, 64: 33}[guard]
    # and after a gain step, which lands on b + 9 to b + 32
    assert counts["segment"][0] > 32
    # the shorter segment gives 3.7 dB more noise
    assert round(10 * math.log10(64 / 27), 1) == 3.7


@pytest.mark.parametrize("guard", [128, 64])
@pytest.mark.parametrize("early", range(0, EARLY + 1))
def test_segment_and_load_lie_before_every_window(guard, early):
    # window at b + G - E, value in force from b + G - 8
    window = guard - early
    assert COUNTS[guard]["segment"][1] < window
    assert COUNTS[guard]["load"] + 1 <= window
    # a window placed up to four samples late leaves the segment in the guard
    assert COUNTS[guard]["segment"][1] + MARGIN < guard
    # the next boundary comes after the last copy, also one slipped early
    assert guard + 1024 - 1 > COUNTS[guard]["estimate"]


@pytest.mark.parametrize("guard", [128, 64])
def test_cotangent_table_range(guard):
    values = [cotangent(guard, a) for a in range(512)]
    assert max(values) == values[64] == TABLE_MAX[guard]
    assert max(values) < 1 << 16
    assert values[63] == 0 and values[511] >= 0
    # S and D of 12-bit codes fit 19 bits, and P needs 34
    lowest = -2048 * 2 * COUNTS[guard]["length"]
    highest = 2047 * 2 * COUNTS[guard]["length"]
    assert lowest >= -(1 << 18) and highest < 1 << 18
    assert (COUNTS[guard]["weight"] + TABLE_MAX[guard]) * -lowest < 1 << 33


# ----------------------------------------------------------------------------
# Which samples are summed
# ----------------------------------------------------------------------------

def probe(cofdm, guard, position, word):
    """acc after the load of the next symbol, with one code of 1,000 on I at
    position samples after a marked word and zeros elsewhere."""
    length = 1024 + guard
    start = 10
    total = start + 2 * length + guard
    codes_i = np.zeros(total, dtype=np.int64)
    codes_q = np.zeros(total, dtype=np.int64)
    codes_i[start + position] = 1000
    events = marked([start, start + length], word, guard)
    accs, _ = front_end_run(cofdm, codes_i, codes_q, events)
    return tuple(accs[start + length + COUNTS[guard]["load"]])


@pytest.mark.parametrize("guard", [128, 64])
def test_segment_and_copy_bounds(cofdm, guard):
    word = word_of(0, 300)
    cot = cotangent(guard, 300)
    weight = COUNTS[guard]["weight"]
    first, last = COUNTS[guard]["segment"]
    segment = ((weight * 1000) >> 2) + HALF, ((cot * -1000) >> 2) + HALF
    copy = ((weight * 1000) >> 2) + HALF, ((cot * 1000) >> 2) + HALF
    nothing = HALF, HALF
    cases = {first - 1: nothing, first: segment, first + 1: segment,
             last - 1: segment, last: segment, last + 1: nothing,
             first + COPY - 1: nothing, first + COPY: copy,
             last + COPY: copy, last + COPY + 1: nothing,
             guard - 1: nothing, 0: nothing}
    for position, wanted in cases.items():
        assert probe(cofdm, guard, position, word) == wanted, position


@pytest.mark.parametrize("guard", [128, 64])
def test_constant_input_sums_two_segments(cofdm, guard):
    # a DC alone gives S = 2L c and D = 0, so R = A 2L c / 4 + 2^12
    codes_i, codes_q, boundaries = camera_codes(guard, 3, 0.3, (77, -41), level=0)
    word = word_of(0, 300)
    accs, _ = front_end_run(cofdm, codes_i, codes_q, marked(boundaries, word, guard))
    load = boundaries[1] + COUNTS[guard]["load"]
    span = 2 * COUNTS[guard]["length"]
    weight = COUNTS[guard]["weight"]
    assert tuple(accs[load]) == (((weight * span * 77) >> 2) + HALF,
                                 ((weight * span * -41) >> 2) + HALF)


# ----------------------------------------------------------------------------
# Estimate on a repeating signal
# ----------------------------------------------------------------------------

WORDS = [word_of(0, 300), word_of(-1, 700), word_of(2, 100), word_of(-3, 900),
         word_of(1, 511), word_of(-1, 512), word_of(0, 64), word_of(-1, 959),
         word_of(-2, 84), word_of(1, 930)]


def dc_tolerance(guard, word, smoothed):
    """Rounding of acc >> 13 (1/32 code) and six deviations of the noise
    that the rounding of the codes (var 1/12 per axis and sample) leaves in
    (S1 - c S0) / (L (1 - c)), 1 / (|1 - c| sqrt(6L)) per axis, after the
    last smoothing step."""
    f = offset_of(word) % 1.0
    gain = 1 / abs(1 - np.exp(2j * np.pi * f))
    length = COUNTS[guard]["length"]
    noise = gain * math.sqrt(1 / (6 * length))
    if smoothed:
        step = 2.0 ** -COUNTS[guard]["shift_max"]
        noise *= math.sqrt(step / (2 - step))
    return 1 / 32 + 6 * noise


@pytest.mark.parametrize("guard", [128, 64])
@pytest.mark.parametrize("word", WORDS)
def test_first_update_is_the_estimate(cofdm, guard, word):
    dc = (123.4, -87.7)
    codes_i, codes_q, boundaries = camera_codes(guard, 3, offset_of(word), dc)
    accs, _ = front_end_run(cofdm, codes_i, codes_q, marked(boundaries, word, guard))
    load = boundaries[1] + COUNTS[guard]["load"]
    b = boundaries[0]
    first, last = COUNTS[guard]["segment"]
    s0 = [codes[b + first:b + last + 1].sum() for codes in (codes_i, codes_q)]
    s1 = [codes[b + first + COPY:b + last + 1 + COPY].sum() for codes in (codes_i, codes_q)]
    wanted = estimate(guard, word, [x + y for x, y in zip(s0, s1)],
                      [y - x for x, y in zip(s0, s1)])
    assert tuple(accs[load]) == wanted
    assert tuple(accs[load - 1]) == tuple(accs[b])

    # acc >> 13 is the estimate of the codes in 1/16 LSB, rounded, within
    # 0.01 code for the rounding of the table
    ideal = ideal_estimate(codes_i, codes_q, b, guard, word)
    held = (accs[load][0] >> 13) / 16, (accs[load][1] >> 13) / 16
    assert abs(held[0] - ideal.real) <= 1 / 32 + 0.01
    assert abs(held[1] - ideal.imag) <= 1 / 32 + 0.01


@pytest.mark.parametrize("guard", [128, 64])
@pytest.mark.parametrize("word", WORDS)
def test_held_value_converges_to_the_dc(cofdm, guard, word):
    dc = (-150.3, 61.8)
    symbols = 16 if guard == 128 else 40
    codes_i, codes_q, boundaries = camera_codes(guard, symbols, offset_of(word), dc,
                                                seed=SEED + guard)
    accs, _ = front_end_run(cofdm, codes_i, codes_q, marked(boundaries, word, guard))
    load = boundaries[-1] + COUNTS[guard]["load"]
    held = accs[load] / (1 << 17)
    tolerance = dc_tolerance(guard, word, smoothed=True)
    assert abs(held[0] - dc[0]) < tolerance and abs(held[1] - dc[1]) < tolerance


def test_signal_does_not_move_the_held_value(cofdm):
    # the same DC under a signal twice as strong gives the same held value
    # within the noise of the code rounding
    word = word_of(1, 200)
    held = []
    for level in (LEVEL // 2, LEVEL):
        codes_i, codes_q, boundaries = camera_codes(128, 12, offset_of(word), (40.0, 40.0),
                                                    level=level)
        accs, _ = front_end_run(cofdm, codes_i, codes_q, marked(boundaries, word, 128))
        held.append(accs[boundaries[-1] + COUNTS[128]["load"]] / (1 << 17))
    tolerance = dc_tolerance(128, word, smoothed=True)
    assert np.all(np.abs(np.asarray(held) - 40.0) < tolerance)


@pytest.mark.parametrize("guard", [128, 64])
def test_window_corrected_with_one_value(cofdm, guard):
    word = word_of(-2, 400)
    codes_i, codes_q, boundaries = camera_codes(guard, 6, offset_of(word), (30.0, 9.0))
    accs, _ = front_end_run(cofdm, codes_i, codes_q, marked(boundaries, word, guard))
    load = COUNTS[guard]["load"]
    for b, after in zip(boundaries[1:-1], boundaries[2:]):
        held = accs[b + load:after + load]
        assert np.all(held == held[0])
        assert not np.array_equal(accs[b + load - 1], accs[b + load])


# ----------------------------------------------------------------------------
# Smoothing gear
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("guard", [128, 64])
def test_smoothing_gear(cofdm, guard):
    # The loop runs first from a DC of 500, the first update takes the
    # estimate of 500 whole, and a step to -300 is then followed by
    # min(u, s_max).
    word = word_of(0, 200)
    symbols = 9
    dcs = [(500, 500)] + [(-300, -300)] * (symbols - 1)
    codes_i, codes_q, boundaries = camera_codes(guard, symbols, offset_of(word), (500, 500),
                                                level=0, dcs=dcs, lead=3000)
    accs, _ = front_end_run(cofdm, codes_i, codes_q, marked(boundaries, word, guard))

    weight = COUNTS[guard]["weight"]
    span = 2 * COUNTS[guard]["length"]
    value = accs[boundaries[0] - 1][0]
    assert value != ((weight * span * 500) >> 2) + HALF
    for u, (b, dc) in enumerate(zip(boundaries[1:], dcs)):
        r = ((weight * span * dc[0]) >> 2) + HALF
        value = value + ((r - value) >> min(u, COUNTS[guard]["shift_max"]))
        assert accs[b + COUNTS[guard]["load"]][0] == value, u


@pytest.mark.parametrize("guard", [128, 64])
def test_whole_trajectory_matches_the_text(cofdm, guard):
    word = word_of(1, 150)
    codes_i, codes_q, boundaries = camera_codes(guard, 8, offset_of(word), (-20.5, 33.3),
                                                lead=2500)
    events = marked(boundaries, word, guard)
    accs, _ = front_end_run(cofdm, codes_i, codes_q, events)
    assert np.array_equal(accs, restated(codes_i, codes_q, events))


# ----------------------------------------------------------------------------
# Within 1/16 bin of a bin
# ----------------------------------------------------------------------------

NEAR_BIN = [(0, 63), (0, 0), (1, 10), (-1, 1023), (-2, 960), (2, 990), (-3, 5), (2, 1000)]
FORMED = [(0, 64), (-1, 959), (1, 64), (-2, 959)]


@pytest.mark.parametrize("integer, step", NEAR_BIN + FORMED)
def test_no_update_within_a_sixteenth_of_a_bin(cofdm, integer, step):
    # four symbols at 0.3 bin, then the DC moves and the word comes within
    # 1/16 bin of a bin, or just outside it
    guard = 128
    far, near = word_of(0, 300), integer * BIN + 16 * step + 3
    dcs = [(50, 50)] * 4 + [(-90, 70)] * 4
    codes_i, codes_q, boundaries = camera_codes(guard, 8, 0.0, (50, 50), level=0, dcs=dcs)
    events = marked(boundaries[:4], far, guard)
    events.update(marked(boundaries[4:], near, guard))
    accs, _ = front_end_run(cofdm, codes_i, codes_q, events)
    load = COUNTS[guard]["load"]
    kept = accs[boundaries[4] + load]
    later = accs[boundaries[-1] + load]
    if (integer, step) in NEAR_BIN:
        assert np.array_equal(kept, later)
        assert np.all(accs[boundaries[4] + load:] == kept)
    else:
        assert not np.array_equal(kept, later)
    assert np.array_equal(accs, restated(codes_i, codes_q, events))


def test_near_bin_rule_matches_the_erasure_rule():
    # the front end forms no estimate exactly where the estimator erases
    for a in range(1024):
        word = 16 * a
        formed = estimate(128, word, (1, 1), (1, 1)) is not None
        assert formed == (0 < ((word >> 10) & 15) < 15)


def erased_carriers(cofdm, word):
    plan, tx = cofdm("plan"), cofdm("tx")
    sent = tx.transmit(1, mod=2, guard=128, seed=3)
    y = (8192 * np.asarray(sent.carriers[0]))[np.asarray(plan.POSITION_BINS)]
    estimator = cofdm("estimator").Estimator(fixed=True)
    records = estimator.symbol(np.round(y.real).astype(np.int64),
                               np.round(y.imag).astype(np.int64), 0x20, nco=word)
    gone = (records["w"] == 0) & (records["z_re"] == 0) & (records["z_im"] == 0)
    assert not np.any(gone & (records["pilot"] == 1))
    return sorted(int(b) if b < 512 else int(b) - 1024 for b in records["bin"][gone])


def expected_erasure(word):
    """Carrier erased by word bits 16:14 (m, modulo 8) and 13:10."""
    m = ((word >> 14) & 7)
    m = m - 8 if m >= 4 else m
    sixteenth = (word >> 10) & 15
    carrier = -m if sixteenth == 0 else -m - 1 if sixteenth == 15 else None
    return [] if carrier in (None, 0) else [carrier]


ERASURE = [(+1.02, [-1]), (-1.97, [2]), (+1.97, [-2]), (-2.02, [2]), (+0.98, [-1]),
           (-0.97, [1]), (+2.02, [-2]), (-1.0, [1]), (+0.02, []), (-0.02, []),
           (+0.5, []), (-2.5, []), (+1.07, []), (-1.93, []), (+2.4, []), (+1.93, [])]


@pytest.mark.parametrize("offset, carriers", ERASURE)
def test_erasure_of_the_carrier_on_the_dc(cofdm, offset, carriers):
    word = int(round(offset * BIN)) & 0xFFFFFF
    assert expected_erasure(word) == carriers
    assert erased_carriers(cofdm, word) == carriers


@pytest.mark.parametrize("word, carrier", [(BIN + 0x3FF, -1), (-2 * BIN + 0x3C00 + 0x155, 1),
                                           (-3 * BIN + 0x3FFF, 2), (-2 * BIN + 5, 2),
                                           (2 * BIN + 0x2000, None)])
def test_erasure_reads_word_bits_16_to_10(cofdm, word, carrier):
    # bits 9:0 and bits above 16 change nothing
    word &= 0xFFFFFF
    carriers = [] if carrier is None else [carrier]
    assert expected_erasure(word) == carriers
    assert erased_carriers(cofdm, word) == carriers
    assert erased_carriers(cofdm, ((word | 0x3FF) + 24 * BIN) & 0xFFFFFF) == carriers
    assert erased_carriers(cofdm, word & ~0x3FF) == carriers


# ----------------------------------------------------------------------------
# Events of the hold
# ----------------------------------------------------------------------------

def held_run(guard=128, symbols=6, dc=(80.0, -25.0)):
    word = word_of(0, 350)
    codes_i, codes_q, boundaries = camera_codes(guard, symbols, offset_of(word), dc,
                                                lead=1500)
    return word, codes_i, codes_q, boundaries


def test_no_loop_update_while_held(cofdm):
    # one marked word and nothing after it: the count saturates, no
    # pending value is ever loaded and acc stays where the loop left it
    word, codes_i, codes_q, boundaries = held_run()
    accs, _ = front_end_run(cofdm, codes_i, codes_q, {boundaries[0]: (word, True, 128)})
    assert np.all(accs[boundaries[0]:] == accs[boundaries[0] - 1])
    assert not np.array_equal(accs[boundaries[0] - 2], accs[boundaries[0] - 1])


def test_unmarked_word_hands_back_to_the_loop(cofdm):
    word, codes_i, codes_q, boundaries = held_run(symbols=9)
    events = marked(boundaries[:5], word, 128)
    # estimate formed in symbol 3, then the word 0 of a restart before its load
    back = boundaries[4] + 40
    events[back] = (0, False, 128)
    events[back + 3000] = (word, True, 128)
    accs, _ = front_end_run(cofdm, codes_i, codes_q, events)
    assert np.array_equal(accs, restated(codes_i, codes_q, events))
    held = accs[back - 1]
    assert np.all(accs[boundaries[3] + 119:back] == held)
    # the loop runs from acc as it stands, and the pending value is gone
    y = [16 * c - (a >> 13) for c, a in zip((codes_i[back], codes_q[back]), held)]
    assert tuple(accs[back]) == (held[0] + y[0], held[1] + y[1])
    assert len(set(map(tuple, accs[back:back + 3000]))) > 2000
    # held again with no pending value to load
    assert np.all(accs[back + 3000:] == accs[back + 2999])


def test_relock_starts_the_gear_again(cofdm):
    # after the hand-back the next marked word sets u = 0, so its first
    # update takes the estimate whole
    guard = 128
    word = word_of(0, 350)
    dcs = [(10, 10)] * 5 + [(-200, 300)] * 6
    codes_i, codes_q, boundaries = camera_codes(guard, 11, offset_of(word), (10, 10),
                                                level=0, dcs=dcs)
    events = marked(boundaries[:5], word, guard)
    events[boundaries[5] - 300] = (0, False, guard)
    events.update(marked(boundaries[7:], word, guard))
    accs, _ = front_end_run(cofdm, codes_i, codes_q, events)
    span, weight = 128, 4096
    assert tuple(accs[boundaries[8] + 119]) == (((weight * span * -200) >> 2) + HALF,
                                                ((weight * span * 300) >> 2) + HALF)
    assert np.array_equal(accs, restated(codes_i, codes_q, events))


def test_marked_word_keeps_the_hold_and_the_gear(cofdm):
    # a marked word in hold keeps u and the pending value
    word, codes_i, codes_q, boundaries = held_run(symbols=8)
    events = marked(boundaries, word, 128)
    accs, _ = front_end_run(cofdm, codes_i, codes_q, events)
    assert np.array_equal(accs, restated(codes_i, codes_q, events))
    loads = [tuple(accs[b + 119]) for b in boundaries[1:]]
    assert len(set(loads)) == len(loads)


def test_early_word_forms_no_estimate(cofdm):
    # a marked word before the last copy restarts the count
    word, codes_i, codes_q, boundaries = held_run(symbols=4, dc=(0.0, 0.0))
    codes_i[boundaries[1]:] = np.minimum(codes_i[boundaries[1]:] + 300, 2047)
    events = {boundaries[0]: (word, True, 128),
              boundaries[1] - 10: (word, True, 128),
              boundaries[2] - 10: (word, True, 128)}
    accs, _ = front_end_run(cofdm, codes_i, codes_q, events)
    assert np.array_equal(accs, restated(codes_i, codes_q, events))
    # boundary 1 came before the last copy of symbol 0, so its load has
    # nothing to take; the estimate of the symbol from boundary 1 - 10 is
    # taken at boundary 2 - 10 + 119
    assert np.all(accs[boundaries[0]:boundaries[2] - 10 + 119] == accs[boundaries[0] - 1])
    assert not np.array_equal(accs[boundaries[2] - 10 + 119], accs[boundaries[0] - 1])


def test_flagged_sample_clears_the_hold(cofdm):
    word, codes_i, codes_q, boundaries = held_run()
    events = marked(boundaries, word, 128)
    flag = boundaries[2] + 1148        # after the estimate, before its load
    accs, unit = front_end_run(cofdm, codes_i, codes_q, events, disc=[flag])
    assert np.array_equal(accs, restated(codes_i, codes_q, events, disc=[flag]))
    assert tuple(accs[flag]) == (0, 0)
    # the loop runs from zero until the next marked word, whose first
    # load takes the estimate whole
    assert len(set(map(tuple, accs[flag:boundaries[3]]))) > 1


def test_reset_clears_the_hold(cofdm):
    # a reset after symbol 2's estimate clears acc and drops the pending
    # value, so the hold from boundary 3 on loads nothing until its own
    # first estimate, which it takes whole
    word, codes_i, codes_q, boundaries = held_run(symbols=7)
    unit = recording_front_end(cofdm)
    reset = boundaries[2] + 1150
    events = marked(boundaries, word, 128)
    for n in range(codes_i.size):
        if n == reset:
            unit.reset()
        if n in events:
            unit.schedule(n, *events[n])
        unit.step(n, int(codes_i[n]), int(codes_q[n]))
        if n == reset:
            after = len(unit.accs) - 1
    accs = np.asarray(unit.accs[after:], dtype=np.int64)
    later = {n - reset: event for n, event in events.items() if n >= reset}
    assert np.array_equal(accs, restated(codes_i[reset:], codes_q[reset:], later))
    assert tuple(accs[0]) == (16 * codes_i[reset], 16 * codes_q[reset])
    assert np.all(accs[boundaries[3] - reset:boundaries[4] + 119 - reset]
                  == accs[boundaries[3] - reset])


def test_freeze_drops_the_pending_value(cofdm):
    word, codes_i, codes_q, boundaries = held_run(symbols=7)
    events = marked(boundaries, word, 128)
    frozen = range(boundaries[3], boundaries[4] + 200)
    accs, _ = front_end_run(cofdm, codes_i, codes_q, events, freeze=frozen)
    assert np.array_equal(accs, restated(codes_i, codes_q, events, freeze=frozen))
    assert np.array_equal(accs[boundaries[3] + 119], accs[boundaries[2] + 119])
    assert np.array_equal(accs[boundaries[4] + 119], accs[boundaries[2] + 119])


def test_guard_taken_from_each_request(cofdm):
    # boundaries of the 64-sample guard marked with G = 64 after some of
    # the 128-sample guard
    word = word_of(1, 250)
    first_i, first_q, first_b = camera_codes(128, 4, offset_of(word), (33.0, -12.0), lead=800)
    start = first_b[-1] + 1152
    second_i, second_q, second_b = camera_codes(64, 5, offset_of(word), (33.0, -12.0),
                                                lead=0, seed=SEED + 5)
    codes_i = np.concatenate([first_i[:start], second_i])
    codes_q = np.concatenate([first_q[:start], second_q])
    events = marked(first_b, word, 128)
    events.update(marked([start + b for b in second_b], word, 64))
    accs, _ = front_end_run(cofdm, codes_i, codes_q, events)
    assert np.array_equal(accs, restated(codes_i, codes_q, events))


def test_random_events_match_the_text(cofdm):
    # marked words of both guards at boundary spacings, words near and
    # away from a bin, unmarked words, flags and a freeze
    rng = np.random.default_rng(SEED)
    codes_i, codes_q, _ = camera_codes(128, 14, 0.37, (15.5, -60.2), lead=100)
    events, n = {}, 300
    while n < codes_i.size - 1200:
        guard = int(rng.choice([128, 64]))
        roll = rng.random()
        if roll < 0.1:
            events[n] = (0, False, guard)
        else:
            step = int(rng.integers(0, 1024))
            events[n] = (int(rng.integers(-3, 3)) * BIN + 16 * step + int(rng.integers(0, 16)),
                         True, guard)
        n += int(rng.choice([1024 + guard - 8, 1024 + guard, 1024 + guard + 1, 700, 1150]))
    flags = [5200, 9911]
    frozen = range(7000, 8400)
    accs, _ = front_end_run(cofdm, codes_i, codes_q, events, disc=flags, freeze=frozen)
    assert np.array_equal(accs, restated(codes_i, codes_q, events, disc=flags, freeze=frozen))


# ----------------------------------------------------------------------------
# Timing unit and front end together
# ----------------------------------------------------------------------------

def channel_codes(cofdm, guard, symbols, cfo=0.3, weak=(), seed=SEED, divide=1):
    tx, channel = cofdm("tx"), cofdm("channel")
    sent = tx.transmit(symbols, mod=2, guard=guard, seed=seed)
    samples = sent.samples.copy()
    starts = np.asarray(sent.starts, dtype=np.int64)
    rng = np.random.default_rng(seed + 1)
    power = np.mean(np.abs(samples) ** 2)
    for s in weak:
        first = int(starts[s])
        samples[first:first + guard] = np.sqrt(power / 2) * (
            rng.standard_normal(guard) + 1j * rng.standard_normal(guard))
    branches = [channel.BranchChannel(dc=(40.0, -30.0)) for _ in range(4)]
    radio = channel.Channel(branches=branches, snr_db=35.0, cfo_bins=cfo, seed=seed)
    codes_i, codes_q = radio.run(samples, samples.size + 600)[0]
    return (np.round(codes_i / divide).astype(np.int64),
            np.round(codes_q / divide).astype(np.int64))


def chain(cofdm, guard, early, codes_i, codes_q, flags=(), settings=None,
          pilot=lambda window, ordinal: True, shift=True):
    """Front end and timing unit, with an estimator stand-in that gives each
    result when the next window has ended, or at once on an abort."""
    timing = cofdm("timing")
    config = {"guard": guard, "early": early, "gains": [0x20] * 4}
    front = recording_front_end(cofdm)
    waiting = []

    def give(window):
        tracked = sum(1 for w in unit.windows if w["track"] and w["start"] <= window["start"])
        unit.result(window["sequence"], pilot(window, tracked), window["search"] and shift, 0)

    def window_done(window):
        if waiting:
            give(waiting.pop())
        waiting.append(window)

    def loss(n, cleared, aborted):
        if waiting and aborted is waiting[0]:
            give(waiting.pop())

    unit = timing.Timing(config, front, on_window=window_done, on_loss=loss,
                         settings=settings, flags=flags)
    disc = set(flags)
    for n in range(codes_i.size):
        fe_i, fe_q, _ = front.step(n, int(codes_i[n]), int(codes_q[n]), n in disc)
        unit.step(n, fe_i, fe_q, n in disc, n)
    return unit, front


def restarts(unit):
    return [n for n, state in unit.states[1:] if state == 0]


@pytest.mark.parametrize("guard", [128, 64])
@pytest.mark.parametrize("early", [0, EARLY])
def test_requests_in_lock_are_marked_boundaries(cofdm, guard, early):
    codes_i, codes_q = channel_codes(cofdm, guard, 12)
    unit, front = chain(cofdm, guard, early, codes_i, codes_q)
    boundaries = {w["start"] - guard + early for w in unit.windows}
    assert len(boundaries) >= 10 and not restarts(unit)
    assert all(r[2] and r[3] == guard for r in front.requests)
    requested = {r[0] for r in front.requests}
    assert boundaries <= requested
    assert all(at in boundaries or at > max(boundaries) for at in requested)
    assert min(requested) == min(boundaries)

    # every window of the run is corrected with one value, the held one
    accs = np.asarray(front.accs)
    events = {n: (word, mark, g) for n, (word, mark, g) in front.events.items()}
    assert np.array_equal(accs, restated(codes_i[:accs.shape[0]], codes_q[:accs.shape[0]],
                                         events))
    later = [w["start"] for w in unit.windows[2:]]
    for start in later:
        assert np.all(accs[start:start + 1024] == accs[start])
    held = accs[later[-1]] / (1 << 17)
    assert abs(held[0] - 40.0) < 0.75 and abs(held[1] + 30.0) < 0.75


def settings(cofdm, guard, changes):
    receiver = cofdm("receiver")
    start = {"guard": guard, "early": EARLY, "enable": True, "gain": 0x20, "loss": False,
             "auto": False, "target": 30}
    return receiver.Settings(start, [receiver.Change(after, False, False, values)
                                     for after, values in changes])


MIDDLE = 9 * 1152 + 500

RESTARTS = {
    "discontinuity": {"flags": (MIDDLE,)},
    "loss": {"changes": [(MIDDLE, {"loss": True}), (MIDDLE + 300, {"loss": False})]},
    "enable": {"changes": [(MIDDLE, {"enable": False}), (MIDDLE + 300, {"enable": True})]},
    "guard": {"changes": [(MIDDLE, {"guard": 64})]},
    "bad_count": {"weak": (9, 10, 11)},
    "pilot": {"pilot": lambda window, ordinal: not 3 <= ordinal <= 5},
    "no_shift": {"shift": False},
    # 24 dB below the others, so that the first block sets s = 3
    "automatic": {"divide": 16, "changes": [(MIDDLE, {"auto": True})]},
}


@pytest.mark.parametrize("cause", sorted(RESTARTS))
def test_every_restart_hands_back_to_the_loop(cofdm, cause):
    case = RESTARTS[cause]
    guard = 128
    codes_i, codes_q = channel_codes(cofdm, guard, 16, weak=case.get("weak", ()),
                                     divide=case.get("divide", 1))
    setting = settings(cofdm, guard, case["changes"]) if "changes" in case else None
    unit, front = chain(cofdm, guard, EARLY, codes_i, codes_q, flags=case.get("flags", ()),
                        settings=setting, pilot=case.get("pilot", lambda w, o: True),
                        shift=case.get("shift", True))
    assert restarts(unit)
    accs = np.asarray(front.accs)
    flags = case.get("flags", ())
    events = dict(front.events)
    assert np.array_equal(accs, restated(codes_i[:accs.shape[0]], codes_q[:accs.shape[0]],
                                         events, disc=flags))

    # the word 0 of each restart's epoch is the one unmarked request, and
    # from where it applies the loop updates acc on every sample
    unmarked = sorted(n for n, (_, mark, _) in events.items() if not mark)
    assert unmarked
    for n, (word, mark, _) in events.items():
        assert mark or word == 0
    marks = sorted(n for n, (_, mark, _) in events.items() if mark)
    handed = 0
    for n in unmarked:
        before = [m for m in marks if m < n]
        after = [m for m in marks if m > n] + [accs.shape[0]]
        if not before:
            continue
        run = accs[n:min(after[0], n + 2000)]
        changed = np.any(run[1:] != run[:-1], axis=1)
        assert changed.mean() > 0.95
        handed += 1
    assert handed >= 1
