# ============================================================================
# test_dc_shift.py : DC loop shift schedule, accumulator and response
# ============================================================================

import math

import numpy as np
import pytest

# ----------------------------------------------------------------------------
# Figures of the DC loop
# ----------------------------------------------------------------------------

ACQUIRE_SHIFT = 13
TRACK_SHIFT   = 17
FRACTION      = 17          # acc in 2^-17 LSB of the corrected sample
HOLD          = 32          # decision to entry or return point, samples
STEP_STARTS   = {14: 0, 15: 16384, 16: 49152, 17: 114688}
SAMPLE_RATE   = 96e6
SYMBOL_G64    = 1088
ACC_RANGE     = 1 << 32     # the range of x needs 33 bits of acc

TRACK   = 2
ACQUIRE = 0

# corner (Hz), time constant (us) and symbols at G = 64 for each shift
RESPONSE = {13: (1865, 85.3, 7.5),
            14: (933, 170.7, 15.1),
            15: (466, 341.3, 30.1),
            16: (233, 682.7, 60.2),
            17: (117, 1365.0, 120.5)}


# ----------------------------------------------------------------------------
# Lock states into the model
# ----------------------------------------------------------------------------

class Lock:
    """Lock states as the timing unit records them, watched by the front end.

    A state is recorded only when it changes, as the timing unit does, so a
    restart decided in acquisition leaves no entry. The timing unit takes a
    decision at sample m after the front end has corrected sample m, so the
    calls below follow step(m).
    """

    def __init__(self, unit):
        self.states = [(0, ACQUIRE)]
        unit.watch(self.states)

    def enter(self, n, state):
        if self.states[-1][1] != state:
            self.states.append((n, state))

    def apply(self, n, kind):
        self.enter(n, TRACK if kind == "track" else ACQUIRE)


# ----------------------------------------------------------------------------
# Reference schedule and loop
# ----------------------------------------------------------------------------

def tracking_shift(offset):
    return min(TRACK_SHIFT, (offset + (1 << 14)).bit_length() - 1)


class Schedule:
    """Shift of every sample from the decisions of the timing unit."""

    def __init__(self, decisions=()):
        self.entries = sorted(m + HOLD for m, kind in decisions if kind == "track")
        self.returns = sorted(m + HOLD for m, kind in decisions if kind == "restart")

    def shift(self, n):
        entry = max((e for e in self.entries if e <= n), default=None)
        back = max((r for r in self.returns if r <= n), default=None)
        if entry is None or (back is not None and back >= entry):
            return ACQUIRE_SHIFT
        return tracking_shift(n - entry)

    def changes(self, count):
        shifts = [self.shift(n) for n in range(count)]
        return [n for n in range(1, count) if shifts[n] != shifts[n - 1]], shifts


def saturate(value):
    return max(-32768, min(32767, value))


class Loop:
    """Both axes of the loop as the text writes it, in unbounded integers."""

    def __init__(self):
        self.acc = [0, 0]

    def update(self, acc, y, shift):
        return acc + (y << (FRACTION - shift))

    def step(self, codes, shift, freeze=False):
        ys = []
        for axis in (0, 1):
            y = 16 * int(codes[axis]) - (self.acc[axis] >> FRACTION)
            if not freeze:
                self.acc[axis] = self.update(self.acc[axis], y, shift)
            ys.append(y)
        return ys

    @property
    def estimate(self):
        return tuple(saturate(a >> FRACTION) for a in self.acc)


def telling_code(acc, shift, others, start):
    """A code near `start` whose update differs in acc >> 17 between shifts.

    Returns `start` when the fraction of acc leaves no such code in range.
    """
    for distance in range(0, 1500):
        for code in (start + distance, start - distance):
            if not -2048 <= code <= 2047:
                continue
            y = 16 * code - (acc >> FRACTION)
            ours = (acc + (y << (FRACTION - shift))) >> FRACTION
            if all(((acc + (y << (FRACTION - k))) >> FRACTION) != ours for k in others):
                return code
    return start


class Case:
    """Codes, decisions and the expected loop for one run of the front end.

    Around every change of shift the codes are chosen so that the update of
    the sample before the change and of the change sample itself give a
    different estimate under the neighbouring shift. Where the fraction of
    acc allows no such code the difference shows a few samples later, and
    separation() measures how many.
    """

    def __init__(self, count, decisions=(), frozen=(), probes=(), offset=(100, -80),
                 seed=1, codes=None):
        self.count = count
        self.decisions = list(decisions)
        self.frozen = list(frozen)
        self.schedule = Schedule(self.decisions)
        self.changes, self.shifts = self.schedule.changes(count)
        rng = np.random.default_rng(seed)
        magnitudes = rng.integers(300, 900, size=(count, 2))

        # Probes on both sides of each change
        alternatives = {}
        for s in self.changes:
            alternatives.setdefault(s - 1, set()).add(self.shifts[s])
            alternatives.setdefault(s, set()).add(self.shifts[s - 1])
        for n, other in probes:
            alternatives.setdefault(n, set()).add(other)
        self.probes = alternatives if codes is None else {}

        loop = Loop()
        self.codes = np.zeros((count, 2), dtype=np.int64)
        self.y = np.zeros((count, 2), dtype=np.int64)
        self.estimates = np.zeros((count, 2), dtype=np.int64)
        self.acc = np.zeros((count, 2), dtype=object)
        for n in range(count):
            k = self.shifts[n]
            freeze = self.is_frozen(n)
            if codes is not None:
                self.codes[n] = codes[n]
            else:
                for axis in (0, 1):
                    sign = 1 if (n + axis) % 2 == 0 else -1
                    start = offset[axis] + sign * int(magnitudes[n, axis])
                    if n in self.probes and not freeze:
                        start = telling_code(loop.acc[axis], k, alternatives[n], start)
                    self.codes[n, axis] = start
            self.y[n] = loop.step(self.codes[n], k, freeze)
            self.estimates[n] = loop.estimate
            self.acc[n] = tuple(loop.acc)

    def separation(self, window=64):
        """Samples until a change moved one sample either way shows in the estimate."""
        worst = 0
        for n, others in sorted(self.probes.items()):
            if self.is_frozen(n):
                continue
            for other in others:
                loop = Loop()
                loop.acc = list(self.acc[n - 1]) if n > 0 else [0, 0]
                for m in range(n, min(n + window, self.count)):
                    loop.step(self.codes[m], other if m == n else self.shifts[m],
                              self.is_frozen(m))
                    if tuple(loop.estimate) != tuple(self.estimates[m]):
                        worst = max(worst, m - n)
                        break
                else:
                    raise AssertionError(f"shift {other} at sample {n} does not show "
                                         f"within {window} samples")
        return worst

    def is_frozen(self, n):
        return any(start <= n < end for start, end in self.frozen)

    def controls(self):
        """(sample, freeze, zero) settings, the I/Q terms held at zero throughout."""
        result = [(0, False, True)]
        for start, end in self.frozen:
            result += [(start, True, True), (end, False, True)]
        return result

    def outputs(self, cos_sin):
        """Corrected samples with zero terms and the NCO word 0."""
        c, s = cos_sin(0)
        y = np.clip(self.y, -32768, 32767)
        out_i = (y[:, 0] * c + y[:, 1] * s + (1 << 14)) >> 15
        out_q = (y[:, 1] * c - y[:, 0] * s + (1 << 14)) >> 15
        return np.clip(np.stack([out_i, out_q], axis=1), -32768, 32767)


def drive(frontend, codes, decisions=(), controls=((0, False, True),), keep_acc=False):
    """Corrected samples, estimates and accumulators of the model, sample by sample."""
    unit = frontend.FrontEnd(fixed=True)
    for at, freeze, zero in controls:
        unit.control(at, freeze, zero)
    lock = Lock(unit)
    calls = {}
    for m, kind in decisions:
        calls.setdefault(m, []).append(kind)
    count = len(codes)
    out = np.zeros((count, 2), dtype=np.int64)
    estimates = np.zeros((count, 2), dtype=np.int64)
    acc = np.zeros((count, 2), dtype=object) if keep_acc else None
    for n in range(count):
        i, q, _ = unit.step(n, int(codes[n][0]), int(codes[n][1]))
        out[n] = i, q
        estimates[n] = unit.dc_estimate
        if keep_acc:
            acc[n] = unit.dc_i, unit.dc_q
        # entry ahead of restart on one sample, as the timing unit takes them
        for kind in sorted(calls.get(n, ()), key=lambda k: k != "track"):
            lock.apply(n, kind)
    return unit, out, estimates, acc


def first_difference(case, expected, actual, name):
    rows = np.nonzero(np.any(np.asarray(expected) != np.asarray(actual), axis=1))[0]
    if rows.size == 0:
        return None
    n = int(rows[0])
    entries = [e for e in case.schedule.entries if e <= n]
    since = f", n - e = {n - entries[-1]}" if entries else ""
    return (f"{name} differs first at sample {n} (shift {case.shifts[n]}{since}): "
            f"expected {tuple(expected[n])}, model {tuple(actual[n])}")


def check_case(cofdm, case):
    frontend = cofdm("frontend")
    assert case.separation() <= 16
    _, out, estimates, _ = drive(frontend, case.codes, case.decisions, case.controls())
    problems = [first_difference(case, case.estimates, estimates, "DC estimate"),
                first_difference(case, case.outputs(frontend.cos_sin), out,
                                 "corrected sample")]
    problems = [p for p in problems if p]
    assert not problems, "; ".join(problems)


# ----------------------------------------------------------------------------
# Schedule of the text
# ----------------------------------------------------------------------------

def test_table_and_bit_length_rule_agree():
    table = [(0, 16383, 14), (16384, 49151, 15), (49152, 114687, 16)]
    for low, high, shift in table:
        for offset in (low, low + 1, high - 1, high):
            assert tracking_shift(offset) == shift
    for offset in (114688, 114689, 1 << 20, 1 << 24):
        assert tracking_shift(offset) == 17
    assert {k: tracking_shift(s) for k, s in STEP_STARTS.items()} == \
        {k: k for k in STEP_STARTS}
    assert STEP_STARTS[17] * 1e3 / SAMPLE_RATE == pytest.approx(1.19, abs=0.005)


# ----------------------------------------------------------------------------
# Acquisition loop and accumulator
# ----------------------------------------------------------------------------

def test_acquisition_loop_is_the_31_bit_loop(cofdm):
    frontend = cofdm("frontend")
    rng = np.random.default_rng(7)
    count = 20000
    codes = np.stack([rng.integers(-2048, 2048, count),
                      rng.integers(-300, 500, count)], axis=1)
    codes[5000:9000] = (-2048, 2047)
    codes[9000:12000] = (2047, -2048)
    _, _, estimates, _ = drive(frontend, codes, controls=())

    a = [0, 0]
    old = np.zeros((count, 2), dtype=np.int64)
    for n in range(count):
        for axis in (0, 1):
            y = 16 * int(codes[n, axis]) - (a[axis] >> 13)
            a[axis] += y
            assert -(1 << 30) <= a[axis] < (1 << 30)
        old[n] = [saturate(v >> 13) for v in a]
    assert np.array_equal(estimates, old)
    case = Case(count, codes=codes)
    assert np.array_equal(case.estimates, old)


def test_accumulator_holds_the_estimate_in_2_to_17(cofdm):
    frontend = cofdm("frontend")
    b = 4000
    case = Case(b + HOLD + 50000, decisions=[(b, "track"), (b + 45000, "restart")],
                offset=(900, -700))
    _, _, _, acc = drive(frontend, case.codes, case.decisions, case.controls(),
                         keep_acc=True)
    for n in range(case.count):
        assert tuple(acc[n]) == tuple(case.acc[n]), \
            f"acc at sample {n} (shift {case.shifts[n]})"
        if n < b + HOLD:
            assert acc[n][0] % 16 == 0 and acc[n][1] % 16 == 0


def test_accumulator_range_at_full_scale(cofdm):
    b = 100000
    e = b + HOLD
    count = e + STEP_STARTS[17] + 40000
    codes = np.zeros((count, 2), dtype=np.int64)
    codes[:] = (-2048, 2047)
    codes[e + STEP_STARTS[17]:] = (2047, -2048)
    codes[e + STEP_STARTS[17] + 20000:] = (-2048, 2047)
    case = Case(count, decisions=[(b, "track")], codes=codes)
    extremes = [max(abs(int(a)) for a in case.acc[:, axis]) for axis in (0, 1)]
    assert max(extremes) <= ACC_RANGE
    assert min(int(a) for a in case.acc[:, 0]) < -(1 << 31)
    assert case.estimates[:, 0].min() == -32768
    check_case(cofdm, case)


# ----------------------------------------------------------------------------
# Steps after track entry
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("boundary", [9000, 65500])
def test_shift_steps_at_their_samples(cofdm, boundary):
    e = boundary + HOLD
    count = e + STEP_STARTS[17] + 3000
    case = Case(count, decisions=[(boundary, "track")])
    assert case.changes == [e + s for s in STEP_STARTS.values()]
    assert [case.shifts[e + s - 1] for s in STEP_STARTS.values()] == [13, 14, 15, 16]
    assert [case.shifts[e + s] for s in STEP_STARTS.values()] == [14, 15, 16, 17]
    check_case(cofdm, case)


def test_decision_changes_nothing_before_the_entry_point(cofdm):
    frontend = cofdm("frontend")
    b = 6000
    case = Case(b + HOLD + 200, decisions=[(b, "track")])
    _, out_tracked, est_tracked, _ = drive(frontend, case.codes, case.decisions,
                                           case.controls())
    _, out_plain, est_plain, _ = drive(frontend, case.codes, (), case.controls())
    e = b + HOLD
    assert np.array_equal(out_tracked[:e + 1], out_plain[:e + 1])
    assert np.array_equal(est_tracked[:e], est_plain[:e])
    assert not np.array_equal(est_tracked[e:e + 2], est_plain[e:e + 2])


# ----------------------------------------------------------------------------
# Return to shift 13
# ----------------------------------------------------------------------------

# decisions after the entry point e, and the samples run after the last
RESTARTS = {
    "loss_at_shift_14":      ([(1000, "restart")], 3000),
    "return_on_the_15_step": ([(16384 - HOLD, "restart")], 3000),
    "loss_at_shift_16":      ([(60000, "restart")], 3000),
    "loss_at_shift_17":      ([(120000, "restart")], 3000),
    "two_restarts_pending":  ([(20000, "restart"), (20010, "restart")], 3000),
    "second_entry":          ([(20000, "restart"), (40000, "track")], 50000),
}


@pytest.mark.parametrize("name", sorted(RESTARTS))
def test_return_to_13_at_a_restart(cofdm, name):
    b = 9000
    e = b + HOLD
    later, tail = RESTARTS[name]
    decisions = [(b, "track")] + [(e + m, kind) for m, kind in later]
    case = Case(e + later[-1][0] + HOLD + tail, decisions=decisions)
    back = e + later[0][0] + HOLD
    assert case.shifts[back - 1] == tracking_shift(back - 1 - e) > 13
    assert case.shifts[back] == 13
    if name == "second_entry":
        e2 = e + later[1][0] + HOLD
        assert all(k == 13 for k in case.shifts[back:e2])
        assert case.shifts[e2] == 14
        assert case.shifts[e2 + 16383] == 14 and case.shifts[e2 + 16384] == 15
    else:
        assert all(k == 13 for k in case.shifts[back:])
    check_case(cofdm, case)


@pytest.mark.parametrize("after", [0, 1, 5, 31, 32])
def test_restart_near_the_boundary(cofdm, after):
    b = 9000
    e = b + HOLD
    decisions = [(b, "track"), (b + after, "restart")]
    back = b + after + HOLD
    case = Case(back + 20000, decisions=decisions, probes=[(e, 14)] if after == 0 else ())
    if after == 0:
        assert all(k == 13 for k in case.shifts)
    else:
        assert case.shifts[e - 1] == 13
        assert all(k == 14 for k in case.shifts[e:back])
        assert all(k == 13 for k in case.shifts[back:])
    check_case(cofdm, case)


# ----------------------------------------------------------------------------
# Freeze, continuity at every change
# ----------------------------------------------------------------------------

def test_schedule_runs_while_frozen(cofdm):
    b = 3000
    e = b + HOLD
    release = e + 20000
    case = Case(e + 60000, decisions=[(b, "track")], frozen=[(e - 500, release)],
                probes=[(release, 13), (release, 14), (release + 1, 13), (release + 1, 14)])
    assert case.shifts[release] == 15
    check_case(cofdm, case)


def test_estimate_never_steps_at_a_change(cofdm):
    frontend = cofdm("frontend")
    b = 12000
    e = b + HOLD
    restart_at = e + 118000
    count = restart_at + HOLD + 3000
    codes = np.zeros((count, 2), dtype=np.int64)
    codes[:] = (1500, -1400)
    case = Case(count, decisions=[(b, "track"), (restart_at, "restart")], codes=codes)
    changes = case.changes
    assert len(changes) == 5
    _, _, estimates, _ = drive(frontend, codes, case.decisions, case.controls())
    for s in changes:
        k = case.shifts[s]
        for axis in (0, 1):
            y = case.y[s, axis]
            step = abs(int(estimates[s, axis]) - int(estimates[s - 1, axis]))
            assert step <= abs(y) / 2 ** k + 1, f"estimate stepped at sample {s}"

    # held through every change, the estimate stays exactly where it was
    frozen = [(s - 3, s + 3) for s in changes]
    held = Case(count, decisions=case.decisions, frozen=frozen, codes=codes)
    _, _, estimates, _ = drive(frontend, codes, held.decisions, held.controls())
    for s in changes:
        assert (estimates[s - 4:s + 3] == estimates[s - 4]).all(), \
            f"held estimate moved at sample {s}"
    assert np.array_equal(estimates, held.estimates)


# ----------------------------------------------------------------------------
# Response of each shift
# ----------------------------------------------------------------------------

def test_time_constant_and_corner_of_each_shift(cofdm):
    frontend = cofdm("frontend")
    b = 40000 - HOLD
    e = b + HOLD
    segments = {13: (20000, 8192)}
    ends = [STEP_STARTS[k] for k in (14, 15, 16, 17)] + [STEP_STARTS[17] + (1 << 17)]
    for k, start, end in zip((14, 15, 16, 17), ends, ends[1:]):
        segments[k] = (e + start, end - start)
    count = e + ends[-1]
    codes = np.zeros((count, 2), dtype=np.int64)
    level = 700
    for k, (start, _) in sorted(segments.items()):
        codes[start:] = (level, -level)
        level = -level
    _, _, estimates, _ = drive(frontend, codes, [(b, "track")])

    for k, (start, length) in segments.items():
        x = 16 * codes[start, 0]
        before = x - int(estimates[start - 1, 0])
        after = x - int(estimates[start + length - 1, 0])
        assert abs(after) > 1000, f"shift {k}: too little left to measure"
        samples = length / math.log(before / after)
        seconds = samples / SAMPLE_RATE
        corner, constant_us, symbols = RESPONSE[k]
        assert samples == pytest.approx(2 ** k, rel=0.002), f"shift {k}"
        assert seconds * 1e6 == pytest.approx(constant_us, abs=0.05 + 0.001 * constant_us)
        assert SAMPLE_RATE / (2 * math.pi * samples) == \
            pytest.approx(corner, abs=0.5 + 0.001 * corner)
        assert samples / SYMBOL_G64 == pytest.approx(symbols, abs=0.05 + 0.001 * symbols)


# ----------------------------------------------------------------------------
# I/Q terms keep their own step
# ----------------------------------------------------------------------------

def channel_codes(cofdm, symbols, seed=5):
    tx, channel = cofdm("tx"), cofdm("channel")
    sent = tx.transmit(symbols, mod=2, guard=128, seed=seed)
    branches = [channel.BranchChannel(iq=(1.0, 3.0), dc=(64, -64), phase_deg=40.0)
                for _ in range(4)]
    codes = channel.Channel(branches=branches, cfo_bins=0.3, seed=seed + 1).run(
        sent.samples, sent.samples.size)[0]
    return np.stack(codes, axis=1)


def test_iq_step_follows_its_count_only(cofdm):
    frontend = cofdm("frontend")
    codes = channel_codes(cofdm, 24)
    decisions = [(3000, "track"), (14000, "restart"), (17000, "track")]
    unit = frontend.FrontEnd(fixed=True)
    plain = frontend.FrontEnd(fixed=True)
    lock = Lock(unit)
    Lock(plain)
    calls = dict((m, kind) for m, kind in decisions)
    first_entry = decisions[0][0] + HOLD
    for n in range(len(codes)):
        before = (unit.count, unit.gain_term, unit.phase_term)
        unit.step(n, int(codes[n, 0]), int(codes[n, 1]))
        plain.step(n, int(codes[n, 0]), int(codes[n, 1]))
        if n in calls:
            lock.apply(n, calls[n])
        assert unit.count == plain.count == min(before[0] + 1, frontend.COUNT_MAX), \
            f"count at sample {n}"
        step = frontend.gear_step(before[0])
        for old, new in ((before[1], unit.gain_term), (before[2], unit.phase_term)):
            limited = new in (frontend.TERM_MIN, frontend.TERM_MAX)
            assert new - old in (-step, 0, step) or limited, f"term step at sample {n}"
        if n < first_entry:
            assert (unit.gain_term, unit.phase_term) == (plain.gain_term, plain.phase_term)
    assert unit.count > 1 << 14


# ----------------------------------------------------------------------------
# Lock states from the timing unit in the branch model
# ----------------------------------------------------------------------------

def recorded(frontend):
    class Recorded(frontend.FrontEnd):
        def __init__(self, fixed=True):
            self.estimates = []
            super().__init__(fixed)

        def step(self, n, code_i, code_q):
            result = super().step(n, code_i, code_q)
            self.estimates.append(self.dc_estimate)
            return result

    return Recorded


def branch_decisions(unit):
    """Track entries and restarts from the states that the timing unit recorded."""
    decisions = [(n, "track" if state == TRACK else "restart")
                 for n, state in unit.states[1:] if state in (TRACK, ACQUIRE)]
    kinds = [kind for _, kind in decisions]
    assert "track" in kinds, unit.states
    return decisions, kinds


def check_branch(unit):
    decisions, _ = branch_decisions(unit)
    codes_i, codes_q = unit.codes
    case = Case(codes_i.size, decisions=decisions,
                codes=np.stack([codes_i, codes_q], axis=1))
    problem = first_difference(case, case.estimates, np.asarray(unit.nco.estimates),
                               "DC estimate")
    assert problem is None, problem
    return case


def test_branch_takes_its_lock_states(cofdm):
    frontend, branch = cofdm("frontend"), cofdm("branch")
    tx, channel = cofdm("tx"), cofdm("channel")

    # signal, then a stretch of weak noise that the branch loses
    sent = tx.transmit(24, mod=2, guard=64, seed=3)
    branches = [channel.BranchChannel(dc=(40, -25)) for _ in range(4)]
    radio = channel.Channel(branches=branches, snr_db=30.0, cfo_bins=2.4, seed=4)
    stream = np.concatenate([sent.samples, np.zeros(9000, dtype=np.complex128)])
    codes_i, codes_q = radio.run(stream, stream.size)[0]
    count = codes_i.size
    unit = branch.Branch({"guard": 64, "early": 4}, fixed=True)
    unit.front_end_class = recorded(frontend)
    unit.run(codes_i, codes_q, np.zeros(count, dtype=bool), np.arange(count))

    _, kinds = branch_decisions(unit)
    assert "restart" in kinds[kinds.index("track"):], unit.states
    case = check_branch(unit)
    assert len(case.changes) >= 3


def test_gain_step_leaves_the_shift(cofdm):
    frontend, branch, tx, channel, agc, receiver = (
        cofdm(n) for n in ("frontend", "branch", "tx", "channel", "agc", "receiver"))

    # branch 0 falls 12 dB at 100 us, after its track entry
    sent = tx.transmit(24, mod=2, guard=128, seed=3)
    radio = channel.Channel([channel.BranchChannel(levels=[(100.0, 0, -12.0)], dc=(30, -20))] +
                            [channel.BranchChannel() for _ in range(3)], snr_db=35.0, seed=5)
    count = sent.samples.size
    radio.run(sent.samples, count)
    config = receiver.check_config({"agc_auto": [1, 0, 0, 0]})
    unit = branch.Branch(config, fixed=True)
    unit.front_end_class = recorded(frontend)
    unit.run(np.zeros(count), np.zeros(count), np.zeros(count, dtype=bool),
             np.arange(count), plant=agc.Plant(radio.analogue[0]))

    decisions, kinds = branch_decisions(unit)
    entry = decisions[kinds.index("track")][0] + HOLD
    assert [n for n, _ in unit.unit.agc.codes if n > entry], unit.unit.agc.codes
    check_branch(unit)
