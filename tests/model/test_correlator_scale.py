# ============================================================================
# test_correlator_scale.py : correlator scale s of the timing unit
# ============================================================================

from math import isqrt

import numpy as np
import pytest

GUARD    = 128
FLOOR    = 64
MAX_SUM  = 512 * 2 * 127 * 127
HOLD     = 32          # restart to epoch
DELAY    = 16          # block's last sample to the scale restart
TRACK    = 2
KEEP     = 1 << 18     # block sum that keeps every scale


# ----------------------------------------------------------------------------
# Scale rule, restated from the text
# ----------------------------------------------------------------------------

def scaled(fe, s):
    value = (int(fe) * (1 << s) + 128) >> 8
    return -127 if value < -127 else 127 if value > 127 else value


def block_sum(fe_i, fe_q, s):
    return sum(scaled(a, s) ** 2 + scaled(b, s) ** 2 for a, b in zip(fe_i, fe_q))


def next_scale(s, total):
    if total < FLOOR:
        return 4
    m = total.bit_length() - 1
    if m <= 16:
        return min(4, s + ((19 - m) >> 1))
    if m <= 20:
        return s
    if m == 21:
        return max(0, s - 1)
    return 0


def octave_bounds(m):
    """Lowest and highest sum whose leading one is m."""
    return 1 << m, (1 << (m + 1)) - 1


# ----------------------------------------------------------------------------
# Block contents
# ----------------------------------------------------------------------------

# Every sample outside the blocks is zero, and a block fills only positions
# whose sample 1,024 earlier is zero. C is then 0 throughout, so the search
# never finds a peak and the branch stays in the acquire state. The first
# block of an epoch is a scale reading too, and an empty one is below the
# floor, so a case that is about the later blocks fills it with held.

def magnitudes(total, slots):
    """Axis magnitudes of at most 127 whose squares sum to total exactly."""
    assert 0 <= total <= slots * 127 * 127, f"{total} does not fit {slots} slots"
    values = [0] * slots
    rest = total
    for t in range(slots - 4):
        v = min(127, isqrt(rest // (slots - t)))
        values[t] = v
        rest -= v * v
    for a in range(min(127, isqrt(rest)), -1, -1):
        for b in range(min(a, isqrt(rest - a * a)), -1, -1):
            for c in range(min(b, isqrt(rest - a * a - b * b)), -1, -1):
                left = rest - a * a - b * b - c * c
                d = isqrt(left)
                if d * d == left and d <= c:
                    values[slots - 4:] = [a, b, c, d]
                    return values
    raise AssertionError(f"no four squares for {rest}")


def place(values_i, values_q, allowed):
    fe_i = np.zeros(512, dtype=np.int64)
    fe_q = np.zeros(512, dtype=np.int64)
    fe_i[allowed[:len(values_i)]] = values_i
    fe_q[allowed[:len(values_q)]] = values_q
    return fe_i, fe_q


def signed(values, rng):
    return np.asarray(values, dtype=np.int64) * rng.choice([-1, 1], size=len(values))


def level(total):
    """Block whose sum is total at the scale in force."""
    def design(s, rng, allowed):
        r = signed(magnitudes(total, 2 * len(allowed)), rng)
        return place(r[0::2] << (8 - s), r[1::2] << (8 - s), allowed)
    design.full = total > 255 * 2 * 127 * 127
    return design


def held(s, rng, allowed):
    """Block of sum KEEP in its first few positions, which keeps the scale."""
    count = KEEP // (2 * 127 * 127) + 3
    r = signed(magnitudes(KEEP, 2 * count), rng)
    return place(r[0::2] << (8 - s), r[1::2] << (8 - s), allowed)


def probe(total, fe):
    """Block of sum total at the scale in force, less one sample of I = fe, Q = 0."""
    def design(s, rng, allowed):
        r = signed(magnitudes(total, 2 * len(allowed) - 2), rng)
        return place(np.concatenate([[fe], r[0::2] << (8 - s)]),
                     np.concatenate([[0], r[1::2] << (8 - s)]), allowed)
    return design


def steady(amplitude):
    """Corrected samples of one magnitude with random signs, whatever the scale."""
    def design(s, rng, allowed):
        signs = rng.choice([-1, 1], size=(2, len(allowed)))
        return place(amplitude * signs[0], amplitude * signs[1], allowed)
    return design


def noise(sigma):
    """Gaussian corrected samples of sigma per axis, whatever the scale."""
    def design(s, rng, allowed):
        values = np.round(rng.standard_normal((2, len(allowed))) * sigma).astype(np.int64)
        values = np.clip(values, -32768, 32767)
        return place(values[0], values[1], allowed)
    return design


def patterns(guard):
    """Positions filled in the first block of an epoch and in the others."""
    later = [p for p in range(512) if p % (2 * guard) < guard]
    first = [p for p in range(512) if p - (guard - 1) not in set(later)]
    return first, later


# ----------------------------------------------------------------------------
# Timing unit driven with corrected samples, against the restated rule
# ----------------------------------------------------------------------------

class Requests:
    """NCO stand-in that keeps every (freq_at, freq_next) request."""

    def __init__(self):
        self.pending = None
        self.requests = []

    def schedule(self, at, word, *marks):
        self.requests.append((int(at), int(word)))


class Run:
    """One branch in the acquire state, fed block by block.

    Every block after the first of an epoch takes the next design of
    `readings`. The first block of an epoch takes `first`, or held when it
    is None. A list in `first` gives the first blocks of successive epochs,
    and held follows it. The expected restarts, scales and block sums
    follow the rule as restated above, where a scale restart that would fall
    in automatic mode is dropped and the epoch runs on. `modes` holds
    (after, auto) changes, in force from sample after + 1, and `flags` the
    samples that carry a discontinuity flag.
    """

    def __init__(self, cofdm, readings, guard=GUARD, first=None, flags=(),
                 modes=(), auto=False, gain=20, seed=1, tail=64):
        timing, receiver = cofdm("timing"), cofdm("receiver")
        self.guard = guard
        self.length = 1024 + guard
        self.readings = list(readings)
        self.firsts = list(first) if isinstance(first, (list, tuple)) else None
        self.first = first
        self.flags = set(flags)
        self.modes = sorted(modes)
        self.auto = auto
        self.gain = gain
        self.rng = np.random.default_rng(seed)
        self.pattern = patterns(guard)
        self.occupied = set()

        start = {"guard": guard, "early": 4, "enable": True, "gain": gain,
                 "loss": False, "auto": auto, "target": 30}
        changes = [receiver.Change(after, True, True, {"auto": bool(value)})
                   for after, value in self.modes]
        settings = receiver.Settings(start=start, changes=changes)
        self.nco = Requests()
        self.unit = timing.Timing({"guard": guard, "early": 4, "gains": [gain] * 4},
                                  self.nco, settings=settings)

        self.s = 0
        self.epoch = 0
        self.pending = None
        self.mode_window = None
        self.final = False
        self.stop = None
        self.expected = []
        self.scales = []
        self.blocks = []
        self.scale_readings = []
        self.schedule_block(0)
        self.run(tail)

    # ---- expected behaviour --------------------------------------------------

    def mode_at(self, n):
        auto = self.auto
        for after, value in self.modes:
            if after < n:
                auto = bool(value)
        return auto

    def schedule_block(self, index):
        self.index = index
        self.block = None
        self.final = False
        self.block_start = self.epoch if index == 0 else \
            self.epoch + 1023 + self.guard + (index - 1) * self.length

    def restart(self, n, scale):
        self.epoch = n + HOLD
        self.expected.append((self.epoch, 0))
        self.scales.append((self.epoch, scale))
        self.s = scale
        self.pending = None
        self.occupied = set()
        self.schedule_block(0)

    def sample(self, n):
        if n < self.epoch:
            return 0, 0
        if n == self.block_start:
            if self.index > 0:
                design = self.readings.pop(0) if self.readings else background
                self.final = not self.readings
            elif self.firsts is not None:
                design = self.firsts.pop(0) if self.firsts else held
            else:
                design = self.first or held
            pattern = range(512) if getattr(design, "full", False) else \
                self.pattern[self.index > 0]
            offset = self.guard - 1 if self.index == 1 else self.guard
            taken = {q - offset for q in self.occupied} if self.index > 0 else set()
            allowed = [p for p in pattern if p not in taken]
            self.block = design(self.s, self.rng, allowed)
            self.occupied = set(np.nonzero(self.block[0] | self.block[1])[0].tolist())
        if self.block is not None:
            k = n - self.block_start
            return int(self.block[0][k]), int(self.block[1][k])
        return 0, 0

    def block_end(self, n):
        total = block_sum(self.block[0], self.block[1], self.s)
        self.blocks.append((n, total, self.s))
        if not self.mode_at(n):
            self.scale_readings.append((n, total))
            scale = next_scale(self.s, total)
            if scale != self.s:
                self.pending = (n + DELAY, scale)
        if self.final:
            self.stop = n + DELAY + self.tail
        self.schedule_block(self.index + 1)

    # ---- drive ---------------------------------------------------------------

    def run(self, tail):
        self.tail = tail
        n = 0
        while self.stop is None or n < self.stop:
            assert n < 60000, "the last reading was never reached"
            if n in self.flags:
                self.restart(n, 0 if self.mode_at(n) else self.s)
            elif self.pending is not None and n == self.pending[0]:
                if self.mode_at(n):
                    self.pending = None
                else:
                    self.restart(n, self.pending[1])
            if self.mode_window is None and self.s != 0 \
                    and self.mode_at(n) and not self.mode_at(n - 1):
                self.mode_window = (n - 1 + HOLD, n + HOLD, n + 1)

            fe_i, fe_q = self.sample(n)
            before = len(self.nco.requests)
            self.unit.step(n, fe_i, fe_q, n in self.flags, n)

            # The text gives the cycle of a mode restart and not its sample,
            # so its epoch is taken from the unit, within one sample.
            if self.mode_window is not None:
                fresh = self.nco.requests[before:]
                if fresh:
                    at, word = fresh[-1]
                    assert self.mode_window[0] <= at <= self.mode_window[1] and word == 0, \
                        f"restart to {at} on the change to automatic mode, " \
                        f"expected {self.mode_window[:2]}"
                    self.mode_window = None
                    self.restart(at - HOLD, 0)
                else:
                    assert n < self.mode_window[2], \
                        "no restart on the change to automatic mode"

            if self.block is not None and n == self.block_start + 511:
                self.block_end(n)
            n += 1

    # ---- checks --------------------------------------------------------------

    def check_restarts(self):
        assert self.unit.states == [(0, 0)], "branch left the acquire state"
        assert self.nco.requests == self.expected
        assert self.unit.losses == []

    def check_sums(self):
        read = [(entry[0], entry[2]) for entry in self.unit.agc.readings
                if entry[1] == "acquire"]
        assert read == [(n, total) for n, total, _ in self.blocks]

    def check_manual_code(self):
        assert all(code == self.gain for _, code in self.unit.agc.codes[1:])
        assert self.unit.agc.code == self.gain


def background(s, rng, allowed):
    return place([], [], allowed)


def confirm():
    """Two readings that keep the scale in force and restart at any other."""
    return [level(1 << 17), level((1 << 21) - 1)]


def reach(s):
    """Readings from reset that set scale s."""
    return {0: [], 1: [level(1 << 16)], 2: [level(1 << 14)], 3: [level(1 << 12)],
            4: [level(FLOOR - 1)]}[s]


def scales(run):
    return [scale for _, scale in run.scales]


def reach_scales(s):
    return [s] if s else []


# ----------------------------------------------------------------------------
# After reset and at a scale restart
# ----------------------------------------------------------------------------

def test_first_reading_after_reset_is_unscaled(cofdm):
    run = Run(cofdm, [level(1 << 18), level((1 << 17) | 12345)])
    assert run.expected == []
    assert [n for n, _ in run.scale_readings] == [511, 1662, 2814]
    run.check_restarts()
    run.check_sums()


@pytest.mark.parametrize("guard", [128, 64])
def test_scale_restart_at_n_plus_16(cofdm, guard):
    run = Run(cofdm, [level(0), level(1 << 18)], guard=guard)
    last = 1023 + guard + 511
    epoch = last + DELAY + HOLD
    assert run.expected == [(epoch, 0)]
    assert [n for n, _ in run.scale_readings] == [511, last, epoch + 511, epoch + last]
    run.check_restarts()
    run.check_sums()


# ----------------------------------------------------------------------------
# First block of an epoch
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("guard", [128, 64])
def test_first_block_after_reset_is_read_in_manual_mode(cofdm, guard):
    run = Run(cofdm, confirm(), guard=guard, first=background)
    assert run.expected == [(559, 0)]
    assert scales(run) == [4]
    assert run.scale_readings[0] == (511, 0)
    run.check_restarts()
    run.check_sums()
    run.check_manual_code()


def test_first_block_after_reset_is_not_read_in_automatic_mode(cofdm):
    run = Run(cofdm, [level(0), level(1 << 12)], first=background, auto=True)
    assert run.expected == [] and run.scale_readings == []
    run.check_restarts()
    run.check_sums()


@pytest.mark.parametrize("auto, after, want", [(False, 510, []), (True, 510, [(559, 0)]),
                                               (False, 511, [])])
def test_mode_at_sample_511_decides_the_first_reading(cofdm, auto, after, want):
    run = Run(cofdm, confirm(), first=background, auto=auto, modes=[(after, not auto)])
    assert run.expected == want
    run.check_restarts()
    run.check_sums()


def test_scale_restart_in_automatic_mode_is_dropped(cofdm):
    # The first reading after reset is taken in manual mode at 511, and the
    # host's change to automatic mode is in force from 520, before the scale
    # restart at 527. The restart is dropped and epoch 0 runs on at s = 0.
    run = Run(cofdm, [level(0), level(1 << 12)], first=background, modes=[(519, 1)])
    assert run.scale_readings == [(511, 0)]
    assert run.expected == []
    assert [n for n, _, _ in run.blocks] == [511, 1662, 2814]
    run.check_restarts()
    run.check_sums()


def test_first_block_of_a_later_epoch_is_read(cofdm):
    run = Run(cofdm, [level(0)] + confirm(), first=[held, level(1 << 22)])
    assert run.expected == [(1710, 0), (2269, 0)]
    assert scales(run) == [4, 0]
    assert (2221, 1 << 22) in run.scale_readings
    run.check_restarts()
    run.check_sums()


def test_first_block_after_a_discontinuity_is_read(cofdm):
    run = Run(cofdm, confirm(), first=[held, background], flags=[1000])
    assert run.expected == [(1032, 0), (1591, 0)]
    assert scales(run) == [0, 4]
    run.check_restarts()
    run.check_sums()


@pytest.mark.parametrize("change, read", [(600, [511]), (1200, [511, 1070]),
                                          (2400, [511, 1070, 2221])])
def test_branch_weak_at_reset_restarts_at_0_in_automatic_mode(cofdm, change, read):
    run = Run(cofdm, [level(0), level(1 << 12)], first=background, modes=[(change, 1)])
    assert run.expected[0] == (559, 0)
    assert scales(run) == [4, 0]
    epoch = run.scales[-1][0]
    assert change + HOLD <= epoch <= change + 1 + HOLD
    assert [n for n, _ in run.scale_readings] == read
    run.check_restarts()
    run.check_sums()


# ----------------------------------------------------------------------------
# Octave table, both sides of each threshold
# ----------------------------------------------------------------------------

SUMS = [0, 1, FLOOR - 1] + [value for m in range(6, 24) for value in octave_bounds(m)
                            if value <= MAX_SUM] + [MAX_SUM]


def test_restated_table(cofdm):
    rows = {(0, 63): 4, (0, 64): 4, (0, (1 << 16) - 1): 2, (0, 1 << 16): 1,
            (0, (1 << 17) - 1): 1, (0, 1 << 17): 0, (0, (1 << 21) - 1): 0,
            (0, 1 << 21): 0, (0, 1 << 22): 0, (2, 1 << 12): 4, (2, 1 << 16): 3,
            (2, 1 << 17): 2, (2, (1 << 21) - 1): 2, (2, 1 << 21): 1,
            (2, (1 << 22) - 1): 1, (2, 1 << 22): 0, (4, 63): 4, (4, 1 << 16): 4,
            (4, 1 << 21): 3, (4, 1 << 23): 0, (1, 1 << 21): 0}
    for (s, total), want in rows.items():
        assert next_scale(s, total) == want


@pytest.mark.parametrize("guard", [128, 64])
@pytest.mark.parametrize("start", [0, 1, 2, 3, 4])
def test_octave_table(cofdm, start, guard):
    for total in SUMS:
        want = next_scale(start, total)
        after = [] if want == start and level(total).full else confirm()
        run = Run(cofdm, reach(start) + [level(total)] + after, guard=guard)
        assert scales(run) == reach_scales(start) + ([want] if want != start else [])
        run.check_restarts()
        run.check_manual_code()


# ----------------------------------------------------------------------------
# Sample r = round(fe x 2^s / 256), saturated to -127 .. 127
# ----------------------------------------------------------------------------

def edge(s):
    """Sum whose crossing changes the decision at scale s."""
    return (1 << 17) if s == 0 else (1 << 21)


def probe_pair(cofdm, s, below, above, need):
    """Run the two sides of one step of r with a block that sits `need` below the edge."""
    outcomes = []
    for fe in (below, above):
        run = Run(cofdm, reach(s) + [probe(edge(s) - need, fe)])
        run.check_restarts()
        outcomes.append(len(run.expected) > len(reach(s)))
    assert outcomes[0] != outcomes[1], (s, below, above)


@pytest.mark.parametrize("s", [0, 1, 2, 3, 4])
def test_rounding_half_up_and_arithmetic_shift(cofdm, s):
    half = 1 << (7 - s)
    assert [scaled(fe, s) for fe in (half - 1, half, -half, -half - 1, 3 * half - 1, 3 * half)] \
        == [0, 1, 0, -1, 1, 2]
    probe_pair(cofdm, s, half - 1, half, 1)
    probe_pair(cofdm, s, -half, -half - 1, 1)
    probe_pair(cofdm, s, 3 * half - 1, 3 * half, 4)
    probe_pair(cofdm, s, -3 * half, -3 * half - 1, 4)


@pytest.mark.parametrize("s", [0, 1, 2, 3, 4])
def test_saturation_at_127(cofdm, s):
    top = (127 << 8) >> s
    over = top + (1 << (8 - s))
    for fe in (32767, -32768, top, -top, over, -over):
        assert abs(scaled(fe, s)) == 127
        outcomes = []
        for need in (127 * 127 + 1, 127 * 127):
            run = Run(cofdm, reach(s) + [probe(edge(s) - need, fe)])
            run.check_restarts()
            outcomes.append(len(run.expected) > len(reach(s)))
        assert outcomes[0] != outcomes[1], (s, fe)


# ----------------------------------------------------------------------------
# Level readings at the scale in force
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("s", [1, 2, 3, 4])
def test_manual_readings_are_at_the_scale(cofdm, s):
    run = Run(cofdm, reach(s) + confirm() + [steady(300), steady(-700), noise(900)])
    assert scales(run)[0] == s
    run.check_restarts()
    run.check_sums()
    run.check_manual_code()


def test_level_below_full_scale_is_l_plus_96_s(cofdm):
    agc = cofdm("agc")
    for s in range(1, 5):
        for total in np.unique(np.geomspace(64, (1 << (24 - 2 * s)) - 1, 300).astype(np.int64)):
            total = int(total)
            assert abs(agc.level(total) - (agc.level(total << (2 * s)) + 96 * s)) <= 2


# ----------------------------------------------------------------------------
# Steady inputs
# ----------------------------------------------------------------------------

# Gaussian input in the middle of octave m of the block sum at s = 0
STEADY = {m: round((128 * 2 ** (m + 0.5)) ** 0.5) for m in range(4, 23)}


@pytest.mark.parametrize("m", sorted(STEADY))
def test_steady_input_is_rescaled_once(cofdm, m):
    run = Run(cofdm, [noise(STEADY[m]) for _ in range(6)], first=noise(STEADY[m]))
    run.check_restarts()
    run.check_sums()
    assert len(run.expected) <= 1
    first = run.scale_readings[0][1]
    if 10 <= first.bit_length() - 1 <= 16:
        later = [total for n, total in run.scale_readings[1:]]
        assert all(total.bit_length() - 1 in (18, 19) for total in later), later


def test_arrival_at_the_nominal_level_costs_one_restart(cofdm):
    run = Run(cofdm, [steady(8192)] * 4, first=[background, background, steady(8192)])
    assert scales(run) == [4, 0]
    run.check_restarts()
    run.check_sums()


def test_clipped_sum_goes_to_0_and_rises_again(cofdm):
    run = Run(cofdm, [level(0)] + [steady(1536)] * 5)
    assert scales(run) == [4, 0, 2]
    run.check_restarts()
    run.check_sums()


# ----------------------------------------------------------------------------
# Other restarts in manual mode
# ----------------------------------------------------------------------------

def test_discontinuity_restart_keeps_the_scale(cofdm):
    flag = 1710 + 700
    run = Run(cofdm, [level(0)] + confirm(), flags=[flag])
    assert run.expected == [(1710, 0), (flag + HOLD, 0)]
    assert scales(run) == [4, 4]
    run.check_restarts()
    run.check_sums()


@pytest.mark.parametrize("offset", [-300, 0, 1, 8, 15])
def test_reading_abandoned_by_a_restart_at_or_after_n(cofdm, offset):
    flag = 1662 + offset
    run = Run(cofdm, [level(0)] + confirm(), flags=[flag])
    assert run.expected == [(flag + HOLD, 0)]
    assert scales(run) == [0]
    run.check_restarts()
    if offset != 0:
        run.check_sums()


# ----------------------------------------------------------------------------
# Automatic mode
# ----------------------------------------------------------------------------

def code_changes(agc, code, totals):
    out = []
    for total in totals:
        new = agc.next_code(code, total, 30)
        if new != code:
            out.append(new)
        code = new
    return out


def test_automatic_mode_keeps_scale_0(cofdm):
    agc = cofdm("agc")
    designs = [level(0), level(1 << 10), level(1 << 12), level(FLOOR - 1), level(1 << 21)]
    run = Run(cofdm, designs, first=level(0), auto=True)
    assert run.expected == []
    run.check_restarts()
    run.check_sums()
    totals = [total for _, total, _ in run.blocks]
    assert [code for _, code in run.unit.agc.codes[1:]] == \
        code_changes(agc, agc.RESET_CODE, totals)


def test_mode_at_the_last_sample_decides_the_reading(cofdm):
    run = Run(cofdm, [level(0)] + confirm(), modes=[(1662 - 100, 1)])
    assert run.expected == []
    run.check_restarts()
    run = Run(cofdm, [level(0)] + confirm(), auto=True, modes=[(1662 - 100, 0)])
    assert run.expected == [(1710, 0)]
    run.check_restarts()


def test_change_to_automatic_mode_with_s_0_does_not_restart(cofdm):
    run = Run(cofdm, [level(1 << 18), level(1 << 19), level(0)], modes=[(2000, 1)])
    assert run.expected == []
    run.check_restarts()


@pytest.mark.parametrize("start", [1, 2, 3, 4])
def test_change_to_automatic_mode_with_s_above_0_restarts(cofdm, start):
    agc = cofdm("agc")
    change = 1710 + 800
    run = Run(cofdm, reach(start) + [level(0), level(1 << 12), level(1 << 20)],
              modes=[(change, 1)])
    assert scales(run) == [start, 0]
    epoch = run.scales[-1][0]
    assert change + HOLD <= epoch <= change + 1 + HOLD
    run.check_restarts()
    run.check_sums()
    code = [code for n, code in run.unit.agc.codes if n < epoch][-1]
    totals = [total for n, total, _ in run.blocks if n > epoch]
    assert [code for n, code in run.unit.agc.codes if n >= epoch] == \
        code_changes(agc, code, totals)


def test_change_back_to_manual_keeps_scale_0(cofdm):
    run = Run(cofdm, [level(0), level(1 << 18), level(1 << 12)] + confirm(),
              modes=[(2500, 1), (4000, 0)])
    assert scales(run) == [4, 0, 3]
    run.check_restarts()
    run.check_sums()


# ----------------------------------------------------------------------------
# Scale restart that would fall in automatic mode
# ----------------------------------------------------------------------------

# A reading below the floor at s = 0 ends at sample `last`, either the first
# block after reset or the next block of epoch 0, and asks for s = 4 at
# last + 16. The readings after it keep the scale in force. A change to
# automatic mode that is undone before last + 16 is left out, because the
# section gives two answers for it (manual at the restart, so no drop, and a
# change to automatic mode in force between n and n + 16, so a drop).

def window_run(cofdm, last, modes):
    readings = ([] if last == 511 else [level(0)]) + confirm()
    first = [background] if last == 511 else held
    return Run(cofdm, readings, first=first,
               modes=[(last + after, auto) for after, auto in modes])


def epoch_0_blocks(last):
    return [511, 1662, 2814] + ([] if last == 511 else [3966])


@pytest.mark.parametrize("last", [511, 1662])
@pytest.mark.parametrize("modes", [[(0, 1)], [(8, 1)], [(15, 1)], [(15, 1), (16, 0)],
                                   [(8, 1), (16, 0)]])
def test_scale_restart_dropped_when_automatic_mode_is_in_force_at_n_plus_16(cofdm, last,
                                                                           modes):
    run = window_run(cofdm, last, modes)
    assert (last, 0) in run.scale_readings
    assert run.expected == []
    assert [n for n, _, _ in run.blocks] == epoch_0_blocks(last)
    run.check_restarts()
    run.check_sums()


@pytest.mark.parametrize("last", [511, 1662])
def test_change_to_automatic_mode_at_n_plus_17_follows_the_scale_restart(cofdm, last):
    run = window_run(cofdm, last, [(16, 1)])
    assert run.expected[0] == (last + DELAY + HOLD, 0)
    assert scales(run) == [4, 0]
    epoch = run.scales[-1][0]
    assert last + 17 + HOLD - 1 <= epoch <= last + 17 + HOLD
    run.check_restarts()
    run.check_sums()


@pytest.mark.parametrize("back", [600, 1700, 3000, 4500])
def test_dropped_scale_restart_never_fires_after_a_return_to_manual_mode(cofdm, back):
    readings = [level(1 << 18)] * 3 + [level(1 << 12)] + confirm()
    run = Run(cofdm, readings, first=[background], modes=[(519, 1), (back, 0)])
    assert run.scale_readings[0] == (511, 0)
    assert (5118, 1 << 12) in run.scale_readings
    assert run.expected == [(5166, 0)]
    assert scales(run) == [3]
    run.check_restarts()
    run.check_sums()


@pytest.mark.parametrize("after", [0, 8, 15])
def test_change_to_automatic_mode_after_a_reading_at_s_above_0_restarts_at_once(cofdm,
                                                                                after):
    change = 3372 + after
    run = Run(cofdm, reach(1) + [level(0), level(1 << 12), level(1 << 18)],
              modes=[(change, 1)])
    assert (3372, 0) in run.scale_readings
    assert run.expected[0] == (1710, 0)
    assert scales(run) == [1, 0]
    epoch = run.scales[-1][0]
    assert change + HOLD <= epoch <= change + 1 + HOLD
    run.check_restarts()
    run.check_sums()


# ----------------------------------------------------------------------------
# Branch at a low manual code
# ----------------------------------------------------------------------------

LOW_CODE_DB = -(63 - 20)          # code 20 beside three branches at code 63
LOW_CODE_SNR = 30.0 - LOW_CODE_DB  # channel noise is set against a 0 dB branch
REQUESTS = []


def low_branch(cofdm, symbols, changes=(), extra=600, seed=5):
    tx, channel, branch, frontend, receiver = (cofdm(n) for n in
                                               ("tx", "channel", "branch", "frontend", "receiver"))
    sent = tx.transmit(symbols, mod=2, guard=GUARD, seed=seed)
    radio = channel.Channel([channel.BranchChannel(gain_db=LOW_CODE_DB)] +
                            [channel.BranchChannel() for _ in range(3)],
                            snr_db=LOW_CODE_SNR, cfo_bins=0.2, seed=seed)
    count = sent.samples.size + extra
    codes_i, codes_q = radio.run(sent.samples, count)[0]
    start = {"guard": GUARD, "early": 4, "enable": True, "gain": 20,
             "loss": False, "auto": False, "target": 30}
    settings = receiver.Settings(start=start, changes=[
        receiver.Change(after, True, True, values) for after, values in changes])

    class Front(frontend.FrontEnd):
        def schedule(self, at, word, *marks):
            REQUESTS.append((int(at), int(word)))
            super().schedule(at, word, *marks)

    REQUESTS.clear()
    unit = branch.Branch({"guard": GUARD, "early": 4, "gains": [20] * 4},
                         fixed=True, settings=settings)
    unit.front_end_class = Front
    unit.run(codes_i, codes_q, np.zeros(count, dtype=bool), np.arange(count))
    return unit, list(REQUESTS), sent.samples.size


def readings_at(unit, scale_of):
    """Each AGC reading with the sum of its block at the scale given."""
    fe_i, fe_q = unit.frontend_samples
    return [(entry[0], entry[2],
             block_sum(fe_i[entry[0] - 511:entry[0] + 1], fe_q[entry[0] - 511:entry[0] + 1],
                       scale_of(entry[0])))
            for entry in unit.unit.agc.readings]


def test_branch_at_code_20_is_rescaled_and_tracks(cofdm):
    unit, requests, end = low_branch(cofdm, 16)
    readings = readings_at(unit, lambda n: 0 if n < 559 else 4)
    assert readings[0][0] == 511 and readings[0][2] < FLOOR
    assert requests[0] == (559, 0)
    assert [total for _, total, _ in readings] == [want for _, _, want in readings]
    assert unit.losses == []
    assert any(state == TRACK for _, state in unit.states)
    sent = [s for s in unit.symbols
            if any(w["sequence"] == s["sequence"] and w["track"] and w["start"] + 1024 <= end
                   for w in unit.windows)]
    assert len(sent) >= 4
    assert [s["sequence"] for s in sent if s["fail"]] == []


def test_change_to_automatic_mode_while_tracking(cofdm):
    change = 15000
    unit, requests, _ = low_branch(cofdm, 18, changes=[(change, {"auto": True})])
    entered = [n for n, state in unit.states if state == TRACK]
    assert entered and entered[0] < change
    assert len(unit.losses) == 1
    lost = unit.losses[0]["sample"]
    assert change <= lost <= change + 1
    assert requests[0] == (559, 0)
    assert (lost + HOLD, 0) in requests
    assert [r for r in requests if r[0] > lost + HOLD and r[1] == 0] == []
    readings = readings_at(unit, lambda n: 0 if n < 559 or n > lost else 4)
    assert [total for _, total, _ in readings] == [want for _, _, want in readings]


def test_lock_loss_in_manual_mode_keeps_the_scale(cofdm):
    unit, requests, end = low_branch(cofdm, 12, extra=12000)
    assert any(state == TRACK for _, state in unit.states)
    assert len(unit.losses) == 1
    lost = unit.losses[0]["sample"]
    assert (lost + HOLD, 0) in requests
    assert [r for r in requests if r[0] > lost + HOLD] == []
    read = [entry[0] for entry in unit.unit.agc.readings
            if entry[1] == "acquire" and entry[0] >= lost + HOLD + 1023 + GUARD + 511]
    assert read, "no scale reading after the restart"


def test_scale_does_not_follow_the_level_within_an_epoch(cofdm):
    tx, channel, branch = cofdm("tx"), cofdm("channel"), cofdm("branch")
    sent = tx.transmit(16, mod=2, guard=GUARD, seed=7)
    radio = channel.Channel([channel.BranchChannel(gain_db=-4.0, levels=[(130.0, 0, -9.0)])] +
                            [channel.BranchChannel() for _ in range(3)],
                            snr_db=40.0, cfo_bins=0.2, seed=7)
    count = sent.samples.size + 600
    codes_i, codes_q = radio.run(sent.samples, count)[0]
    unit = branch.Branch({"guard": GUARD, "early": 4, "gains": [32] * 4}, fixed=True)
    unit.run(codes_i, codes_q, np.zeros(count, dtype=bool), np.arange(count))
    entered = [n for n, state in unit.states if state == TRACK]
    drop = int(130.0 * 96)
    assert entered and entered[0] < drop
    assert unit.losses == [] and len(unit.states) == 3
    readings = readings_at(unit, lambda n: 0)
    assert [total for _, total, _ in readings] == [want for _, _, want in readings]
    late = [total for n, total, _ in readings if n > drop + 1200]
    assert late and all(total.bit_length() - 1 <= 16 for total in late)


def test_automatic_branch_reads_unscaled_samples(cofdm):
    tx, channel, branch, agc, receiver = (cofdm(n) for n in
                                          ("tx", "channel", "branch", "agc", "receiver"))
    sent = tx.transmit(14, mod=2, guard=GUARD, seed=3)
    radio = channel.Channel([channel.BranchChannel(gain_db=-58.0)] +
                            [channel.BranchChannel() for _ in range(3)], seed=5)
    count = sent.samples.size
    radio.run(sent.samples, count)
    config = receiver.check_config({"agc_auto": [1, 0, 0, 0]})
    unit = branch.Branch(config, fixed=True)
    unit.run(np.zeros(count), np.zeros(count), np.zeros(count, dtype=bool),
             np.arange(count), plant=agc.Plant(radio.analogue[0]))
    readings = readings_at(unit, lambda n: 0)
    assert [n for n, _, _ in readings[:3]] == [511, 1662, 2814]
    assert next_scale(0, readings[1][1]) == 4
    assert [total for _, total, _ in readings] == [want for _, _, want in readings]
    assert len(unit.unit.agc.codes) > 2


def test_branch_at_code_20_switched_to_automatic_mode_after_its_scale_restart(cofdm):
    change = 1000
    unit, requests, _ = low_branch(cofdm, 8, changes=[(change, {"auto": True})])
    assert requests[:1] == [(559, 0)]
    zero = [at for at, word in requests if word == 0]
    assert len(zero) > 1 and change + HOLD <= zero[1] <= change + 1 + HOLD
    assert unit.losses == []
    readings = readings_at(unit, lambda n: 0 if n < 559 or n > change else 4)
    assert [total for _, total, _ in readings] == [want for _, _, want in readings]
    assert readings[0][0] == 511 and readings[0][2] < FLOOR
