# ============================================================================
# test_pilot_restart.py : restart of a tracked branch on pilot failures
# ============================================================================

from collections import namedtuple

import numpy as np
import pytest

EARLY = 4
SEED = 5
SYMBOLS = 30
FIRST_TRACKED = 7       # symbol of the first window with track = 1 at SEED
WEAK_COPY = 0.15

ACQUIRE, SEARCH, TRACK = 0, 1, 2

# Latest track entry after a restart and latest first tracked window after
# the start of a jump, by guard length
RETRACK = {64: 7774, 128: 8222}
JUMP_RETRACK = {64: 13214, 128: 13982}

Window = namedtuple("Window", "symbol track search restarts ordinal")


# ----------------------------------------------------------------------------
# Streams
# ----------------------------------------------------------------------------

def camera_stream(cofdm, guard, symbols=SYMBOLS, snr_db=30.0, weak=(), jump=None,
                  mod=2, seed=SEED):
    """ADC codes of branch 0 and the start of every symbol in the stream.

    weak lists symbols whose peak part must fail. jump is (symbol, shift),
    a camera restart that makes that symbol and the later ones arrive shift
    samples late.
    """
    tx, channel = cofdm("tx"), cofdm("channel")
    sent = tx.transmit(symbols, mod=mod, guard=guard, seed=seed)
    samples = sent.samples.copy()
    starts = np.asarray(sent.starts, dtype=np.int64)

    # The weak guard keeps 0.15 of its copy under noise of the same power, so
    # A / P at the peak is near 0.15 and the peak part fails, while the angle
    # of C, and with it the carrier loop, stays close to the truth.
    rng = np.random.default_rng(seed + 1)
    power = np.mean(np.abs(samples) ** 2)
    for s in weak:
        first = int(starts[s])
        noise = (rng.standard_normal(guard) + 1j * rng.standard_normal(guard)) \
            * np.sqrt(power / 2)
        samples[first:first + guard] = WEAK_COPY * samples[first:first + guard] \
            + np.sqrt(1 - WEAK_COPY ** 2) * noise

    if jump is not None:
        symbol, shift = jump
        samples, starts = channel.camera_restart(sent, int(sent.starts[symbol]), shift)

    radio = channel.Channel(snr_db=snr_db, cfo_bins=0.2, seed=seed)
    codes_i, codes_q = radio.run(samples, samples.size + 600)[0]
    return codes_i, codes_q, starts


# ----------------------------------------------------------------------------
# Timing unit with an estimator stand-in
# ----------------------------------------------------------------------------

def passing(window):
    return not window.search


def failing(symbols, missing=()):
    """Tracked and untracked windows pass, those of `symbols` fail and
    those of `missing` give no result."""
    def verdict(window):
        if window.symbol in missing:
            return None
        if window.symbol in symbols:
            return False
        return not window.search
    return verdict


def drive(cofdm, guard, codes_i, codes_q, starts, verdict=passing, late=None,
          flags=(), settings=None):
    """Front end and timing unit, with pilot_good for each window from verdict.

    Like the branch wrapper, the stand-in gives the result of a window when
    the next one has ended, or at once when a restart aborts it. late maps
    a symbol k to the sample b(k+2) + offset after which its result is given
    instead. A search window carries shift_valid with shift 0.
    """
    timing, frontend = cofdm("timing"), cofdm("frontend")
    config = {"guard": guard, "early": EARLY, "gains": [0x20] * 4}
    length = 1024 + guard
    nco = frontend.FrontEnd(fixed=True)
    waiting = []
    scheduled = {}
    verdicts = {}

    def describe(window):
        symbol = symbol_of(starts, guard, window)
        before = [loss["sample"] for loss in unit.losses if loss["sample"] < window["start"]]
        since = before[-1] if before else -1
        ordinal = sum(1 for w in unit.windows
                      if w["track"] and since < w["start"] < window["start"])
        return Window(symbol, window["track"], window["search"], len(before), ordinal)

    def give(window):
        described = describe(window)
        if late and described.symbol in late:
            begin = window["start"] - guard + EARLY
            scheduled[begin + 2 * length + late[described.symbol] + 1] = window
            return
        deliver(window, described)

    def deliver(window, described=None):
        described = described or describe(window)
        good = verdict(described)
        verdicts[window["sequence"]] = good
        if good is not None:
            unit.result(window["sequence"], good, window["search"], 0)

    def window_done(window):
        if waiting:
            give(waiting.pop())
        waiting.append(window)

    def loss(n, cleared, aborted):
        if waiting and aborted is waiting[0]:
            give(waiting.pop())

    unit = timing.Timing(config, nco, on_window=window_done, on_loss=loss,
                         settings=settings, flags=flags)
    disc = np.zeros(codes_i.size, dtype=bool)
    disc[list(flags)] = True
    fe_i = np.zeros(codes_i.size, dtype=np.int64)
    fe_q = np.zeros(codes_i.size, dtype=np.int64)
    for n in range(codes_i.size):
        if n in scheduled:
            deliver(scheduled.pop(n))
        fe_i[n], fe_q[n], _ = nco.step(n, codes_i[n], codes_q[n], bool(disc[n]))
        unit.step(n, fe_i[n], fe_q[n], bool(disc[n]), n)
    unit.starts = starts
    unit.verdicts = verdicts
    unit.frontend_samples = (fe_i, fe_q)
    return unit


def run(cofdm, guard=128, symbols=SYMBOLS, weak=(), verdict=passing, late=None,
        flags=(), settings=None):
    codes_i, codes_q, starts = camera_stream(cofdm, guard, symbols=symbols, weak=weak)
    return drive(cofdm, guard, codes_i, codes_q, starts, verdict=verdict, late=late,
                 flags=flags, settings=settings)


# ----------------------------------------------------------------------------
# Reading the run
# ----------------------------------------------------------------------------

def symbol_of(starts, guard, window):
    return int(np.argmin(np.abs(starts - (window["start"] - guard + EARLY))))


def window_of(unit, symbol, guard=128):
    for window in unit.windows:
        if symbol_of(unit.starts, guard, window) == symbol:
            return window
    raise AssertionError(f"no window of symbol {symbol}")


def boundary(unit, guard, symbol):
    return window_of(unit, symbol, guard)["start"] - guard + EARLY


def next_boundary(unit, after):
    """Boundary after `after`, from the sample at which the NCO words apply.
    Every word is requested for a boundary, but for the epoch of a restart."""
    return min(at for at, _ in unit.words if at > after)


def restart_samples(unit):
    return [loss["sample"] for loss in unit.losses]


def track_losses(unit):
    return [n for (_, before), (n, after) in zip(unit.states, unit.states[1:])
            if before == TRACK and after == ACQUIRE]


def track_entries(unit):
    return [n for n, state in unit.states if state == TRACK]


def first_track(unit, guard):
    first = min(w["start"] for w in unit.windows if w["track"])
    return int(round((first - guard + EARLY) / (1024 + guard)))


# ----------------------------------------------------------------------------
# Count and limit
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("guard", [128, 64])
def test_third_failure_restarts_at_its_judgement(cofdm, guard):
    unit = run(cofdm, guard, verdict=failing({10, 11, 12}))
    assert first_track(unit, guard) == FIRST_TRACKED

    # restart at b(k+3) of the third, k = 12
    expected = next_boundary(unit, boundary(unit, guard, 14))
    assert restart_samples(unit) == [expected]
    assert track_losses(unit) == [expected]

    # windows up to k + 2 tracked, none started at the restart boundary
    assert window_of(unit, 13, guard)["track"] and window_of(unit, 14, guard)["track"]
    assert not any(expected <= w["start"] < expected + 1024 for w in unit.windows)

    # last complete window aborted, nothing cleared
    loss = unit.losses[0]
    assert loss["cleared"] is None
    assert loss["aborted"] is window_of(unit, 14, guard)

    # acquisition from the new epoch with I = 0 and F = 0
    assert (expected + 32, 0) in unit.words


@pytest.mark.parametrize("guard", [128, 64])
def test_second_failure_does_not_restart(cofdm, guard):
    unit = run(cofdm, guard, verdict=failing({10, 11}))
    assert first_track(unit, guard) == FIRST_TRACKED
    assert restart_samples(unit) == []
    first = window_of(unit, FIRST_TRACKED, guard)["start"]
    assert all(w["track"] for w in unit.windows if w["start"] >= first)


def test_failures_split_by_a_pass(cofdm):
    fails = {8, 9, 11, 12, 14, 15, 17, 18, 20, 21}
    unit = run(cofdm, verdict=failing(fails))
    assert first_track(unit, 128) == FIRST_TRACKED
    assert restart_samples(unit) == []


def test_missing_results_count_as_failures(cofdm):
    unit = run(cofdm, verdict=failing({10}, missing={11, 12}))
    expected = next_boundary(unit, boundary(unit, 128, 14))
    assert restart_samples(unit) == [expected]


def test_long_run_of_failures_restarts_once_per_three(cofdm):
    # every tracked window fails, so the branch restarts after its third
    # tracked symbol each time it tracks
    def verdict(window):
        return False if window.track else not window.search
    unit = run(cofdm, symbols=34, verdict=verdict)
    entries = track_entries(unit)
    assert len(entries) >= 2
    restarts = restart_samples(unit)
    assert len(entries) - len(restarts) in (0, 1)
    # three judged, and the two after them started before the restart
    for entry, restart in zip(entries, restarts):
        tracked = sorted(w["start"] for w in unit.windows
                         if w["track"] and entry <= w["start"] < restart)
        assert len(tracked) == 5
        assert restart == next_boundary(unit, tracked[-1] - 128 + EARLY)


# ----------------------------------------------------------------------------
# Lock states
# ----------------------------------------------------------------------------

def test_untracked_failures_do_not_count(cofdm):
    # every window before track fails, search windows included, and then the
    # first two tracked ones
    def verdict(window):
        if not window.track:
            return False
        return window.symbol not in (FIRST_TRACKED, FIRST_TRACKED + 1)
    unit = run(cofdm, verdict=verdict)
    assert first_track(unit, 128) == FIRST_TRACKED
    assert restart_samples(unit) == []


def test_first_three_tracked_failures_restart(cofdm):
    def verdict(window):
        if not window.track:
            return False
        return window.symbol > FIRST_TRACKED + 2
    unit = run(cofdm, verdict=verdict)
    third = boundary(unit, 128, FIRST_TRACKED + 2)
    expected = next_boundary(unit, next_boundary(unit, next_boundary(unit, third)))
    assert restart_samples(unit) == [expected]


def test_search_failures_keep_the_search(cofdm):
    # pilot_good 0 on every window before track, the search windows with
    # their shift, and the branch still enters track at b(5)
    def verdict(window):
        return bool(window.track)
    unit = run(cofdm, symbols=14, verdict=verdict)
    states = [state for _, state in unit.states]
    assert states == [ACQUIRE, SEARCH, TRACK]
    assert first_track(unit, 128) == FIRST_TRACKED


# ----------------------------------------------------------------------------
# Result deadline
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("offset, restarts", [(95, 0), (96, 1)])
def test_third_result_at_the_deadline(cofdm, offset, restarts):
    # a pass for k = 12 after two failures, given after sample b(k+2) + offset,
    # and read at b(k+2) + 96
    unit = run(cofdm, verdict=failing({10, 11}), late={12: offset})
    assert window_of(unit, 14)["start"] == window_of(unit, 12)["start"] + 2 * 1152
    assert len(restart_samples(unit)) == restarts
    if restarts:
        assert restart_samples(unit) == [next_boundary(unit, boundary(unit, 128, 14))]


# ----------------------------------------------------------------------------
# Clearing the count
# ----------------------------------------------------------------------------

def settings_for(cofdm, field, first, last):
    receiver = cofdm("receiver")
    start = {"guard": 128, "early": EARLY, "enable": True, "gain": 0x20, "loss": False,
             "auto": False, "target": 30}
    held = {"loss": True} if field == "loss" else {"enable": False}
    free = {"loss": False} if field == "loss" else {"enable": True}
    changes = [receiver.Change(first, False, False, held),
               receiver.Change(last, False, False, free)]
    return receiver.Settings(start, changes)


def after_restart(fails_before, fails_after):
    """Fails the listed symbols before the first restart, then the listed
    tracked windows (by their place) after it."""
    def verdict(window):
        if window.restarts == 0:
            return False if window.symbol in fails_before else not window.search
        if not window.track:
            return not window.search
        return window.ordinal not in fails_after
    return verdict


@pytest.mark.parametrize("cause", ["discontinuity", "loss", "enable", "bad_count", "pilot"])
def test_any_restart_clears_the_pilot_count(cofdm, cause):
    # The pilot count stands at 2 (3 for a pilot restart) when the branch
    # restarts, and the first two tracked windows after it fail again. Every
    # restart is followed by four untracked symbols, which return the count
    # to 0 as well, so this shows the count at 0 when track resumes and not
    # which of the two rules cleared it.
    length = 1152
    flags, settings, weak = (), None, ()
    fails = {10, 11}
    middle = 14 * length + 500
    if cause == "discontinuity":
        flags = (middle,)
    elif cause in ("loss", "enable"):
        settings = settings_for(cofdm, cause, middle, middle + 200)
    elif cause == "bad_count":
        weak, fails = (11, 12, 13), {12, 13}
    else:
        fails = {10, 11, 12}
    unit = run(cofdm, symbols=34, weak=weak, flags=flags, settings=settings,
               verdict=after_restart(fails, {0, 1}))
    entries = track_entries(unit)
    assert len(entries) == 2
    assert len(restart_samples(unit)) == 1
    assert len([w for w in unit.windows if w["track"] and w["start"] > entries[1]]) >= 4


def test_pass_clears_the_count(cofdm):
    unit = run(cofdm, verdict=failing({10, 11, 13, 14}))
    assert restart_samples(unit) == []


# ----------------------------------------------------------------------------
# Pilot count against the bad count
# ----------------------------------------------------------------------------

def test_weak_guards_restart_on_the_bad_count(cofdm):
    unit = run(cofdm, weak=(10, 11, 12))
    expected = next_boundary(unit, boundary(unit, 128, 14))
    assert restart_samples(unit) == [expected]


@pytest.mark.parametrize("weak, fails, restart", [
    ((11,), {10, 12}, False),
    ((10, 12), {11}, False),
    ((10, 11), {12}, False),
    ((10, 11, 13), {12}, False),
    ((11,), {10, 11, 12}, True),
    ((10, 11, 12), {11}, True),
    ((10, 11), {11, 12}, False),
    ((10, 11, 12), {10, 11, 12}, True),
], ids=["pilot-peak-pilot", "peak-pilot-peak", "peak-peak-pilot", "peak-peak-pilot-peak",
        "pilot-both-pilot", "peak-both-peak", "peak-both-pilot", "both-both-both"])
def test_counts_kept_apart(cofdm, weak, fails, restart):
    # symbols 10 to 13 fail the peak part, the pilot test or both, and only
    # a run of three of one kind restarts, once when both counts reach 3
    unit = run(cofdm, weak=weak, verdict=failing(fails))
    assert first_track(unit, 128) == FIRST_TRACKED
    if restart:
        expected = next_boundary(unit, boundary(unit, 128, 14))
        assert restart_samples(unit) == [expected]
        assert track_losses(unit) == [expected]
    else:
        assert restart_samples(unit) == []


# ----------------------------------------------------------------------------
# Whole branch with its estimator
# ----------------------------------------------------------------------------

def jumped_branch(cofdm, guard, shift, snr_db=30.0, symbols=32, jump_at=10, mod=2):
    jump = None if shift is None else (jump_at, shift)
    codes_i, codes_q, _ = camera_stream(cofdm, guard, symbols=symbols, snr_db=snr_db,
                                        jump=jump, mod=mod)
    unit = cofdm("branch").Branch({"guard": guard, "early": EARLY})
    unit.run(codes_i, codes_q, np.zeros(codes_i.size, dtype=bool), np.arange(codes_i.size))
    return unit, jump_at * (1024 + guard), codes_i.size


def start_bits(unit):
    """Bits 31 and 30 of each start record, by symbol counter."""
    return {s["sequence"]: ((s["words"][0] >> 31) & 1, (s["words"][0] >> 30) & 1)
            for s in unit.symbols}


@pytest.mark.parametrize("guard", [64, 128])
def test_pilot_good_is_the_quality_test(cofdm, guard):
    unit, _, _ = jumped_branch(cofdm, guard, 29)
    bits = start_bits(unit)
    results = {r["sequence"]: r["pilot_good"] for r in unit.results}
    tracked = [w["sequence"] for w in unit.windows
               if w["track"] and w["sequence"] in bits and not bits[w["sequence"]][1]]
    failed = [s for s in tracked if bits[s][0]]
    assert len(failed) >= 3
    assert len(tracked) > len(failed)
    for sequence in tracked:
        assert results[sequence] == (not bits[sequence][0]), sequence


@pytest.mark.parametrize("guard, snr_db", [(64, 30.0), (128, 30.0), (64, 12.0)])
def test_jump_of_29_late_restarts_and_tracks_again(cofdm, guard, snr_db):
    unit, jump, end = jumped_branch(cofdm, guard, 29, snr_db=snr_db)
    length = 1024 + guard
    after = sorted((w for w in unit.windows if w["start"] > jump), key=lambda w: w["start"])
    assert all(w["track"] for w in after[:5])
    begin = after[0]["start"] - guard + EARLY

    # restart at b(k+5) for the first three symbols k to k + 2 after the jump
    expected = min(at for at, _ in unit.unit.words if at > after[4]["start"] - guard + EARLY)
    assert [loss["sample"] for loss in unit.losses] == [expected]
    assert (expected, ACQUIRE) in unit.states

    # tracking again in time
    entry = [n for n, state in unit.states if state == TRACK and n > expected]
    assert entry and entry[0] - expected <= RETRACK[guard]
    tracked = [w for w in after if w["track"] and w["start"] > expected]
    assert tracked and tracked[0]["start"] - begin <= JUMP_RETRACK[guard]

    # and combined from then on
    sent = {s["sequence"]: s for s in unit.symbols}
    kept = [sent[w["sequence"]] for w in tracked
            if w["sequence"] in sent and w["start"] + length <= end]
    assert len(kept) >= 4
    assert not any(s["pilot_fail"] for s in kept)
    if snr_db >= 30.0:
        assert not any(s["guard_fail"] for s in kept)


@pytest.mark.parametrize("guard", [128, 64])
def test_healthy_qpsk_branch_at_5_db_keeps_track(cofdm, guard):
    # the window part leaves out many of these symbols, and that must not
    # restart the branch
    unit, _, end = jumped_branch(cofdm, guard, None, snr_db=5.0, symbols=40, mod=0)
    bits = start_bits(unit)
    tracked = [w for w in unit.windows if w["track"] and w["sequence"] in bits]
    excluded = [w for w in tracked if bits[w["sequence"]][1]]
    assert unit.losses == []
    assert len(tracked) >= 25
    assert len(excluded) >= 3


@pytest.mark.parametrize("guard", [64, 128])
def test_jump_of_16_late_keeps_track(cofdm, guard):
    # E + D = 20 still passes the pilot test, so the branch is neither
    # restarted nor left out
    unit, jump, end = jumped_branch(cofdm, guard, 16)
    length = 1024 + guard
    sent = {s["sequence"]: s for s in unit.symbols}
    kept = [sent[w["sequence"]] for w in unit.windows
            if w["track"] and w["start"] > jump and w["sequence"] in sent
            and w["start"] + length <= end]
    assert len(kept) >= 15
    assert unit.losses == []
    assert not any(s["pilot_fail"] or s["guard_fail"] for s in kept)
