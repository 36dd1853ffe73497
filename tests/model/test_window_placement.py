# ============================================================================
# test_window_placement.py : window placement by E and the late error limit
# ============================================================================

import numpy as np
import pytest

import guard_stream
from guard_stream import expected_boundaries, measured, metric, run

WINDOWS = 10        # window starts compared
JUMP    = 6         # first symbol off its place in the late error cases
TRACK   = 2
REGISTER_START = {"enable": True, "gain": 0x20, "loss": False, "auto": False,
                  "target": 30}

# E written to CONTROL bits 6:4 and the E' that places the window
PLACED = {0: 2, 1: 2, 2: 2, 3: 3, 4: 4, 5: 4, 6: 4, 7: 4}


def register_settings(cofdm, guard, early, changes=()):
    """Settings as the register path delivers them, E at its written value."""
    receiver = cofdm("receiver")
    start = dict(REGISTER_START, guard=guard, early=early)
    return receiver.Settings(start=start, changes=[
        receiver.Change(after, False, False, {"early": value}) for after, value in changes])


def failed_windows(unit, last):
    results = dict(unit.guards)
    return [k for k, w in enumerate(unit.windows[:last], start=1)
            if not results[w["sequence"]]]


# ----------------------------------------------------------------------------
# Window start against the boundary
# ----------------------------------------------------------------------------

# Every symbol ends in place, so b(k) = (k + 2) L, every window lies in its
# guard and the loop neither moves nor slips. E arrives either in the
# configuration or as the written register value in the settings.
@pytest.mark.parametrize("source", ["config", "register"])
@pytest.mark.parametrize("written", list(PLACED))
@pytest.mark.parametrize("guard", [128, 64])
def test_window_start(cofdm, guard, written, source):
    fe_i, fe_q = guard_stream.stream(guard, [0], WINDOWS + 2)
    wanted = expected_boundaries(guard, [0] * (WINDOWS - 2))
    settings = register_settings(cofdm, guard, written) if source == "register" else None

    unit = run(cofdm, guard, written, fe_i, fe_q, settings=settings)
    starts = [w["start"] for w in unit.windows[:WINDOWS]]
    assert starts == [b + guard - PLACED[written] for b in wanted], \
        f"window starts less b(k) + G: {[s - b - guard for s, b in zip(starts, wanted)]}"
    for window in unit.windows[:WINDOWS]:
        start = window["start"]
        assert window["i"] == list(fe_i[start:start + 1024])
        assert window["q"] == list(fe_q[start:start + 1024])
    assert failed_windows(unit, WINDOWS - 1) == []
    assert unit.moves == []
    assert unit.losses == []


# E written after sample b(6) - 1 is in force at b(6) and places window 6,
# and E written after b(6) itself first places window 7.
EARLY_CHANGES = {"4_to_0": (4, 0), "1_to_5": (1, 5), "7_to_3": (7, 3)}


@pytest.mark.parametrize("after", [-1, 0])
@pytest.mark.parametrize("change", list(EARLY_CHANGES))
@pytest.mark.parametrize("guard", [128, 64])
def test_early_change_at_a_boundary(cofdm, guard, change, after):
    before, later = EARLY_CHANGES[change]
    fe_i, fe_q = guard_stream.stream(guard, [0], WINDOWS + 2)
    wanted = expected_boundaries(guard, [0] * (WINDOWS - 2))
    first = JUMP if after < 0 else JUMP + 1
    settings = register_settings(cofdm, guard, before, [(wanted[JUMP - 1] + after, later)])

    unit = run(cofdm, guard, before, fe_i, fe_q, settings=settings)
    starts = [w["start"] for w in unit.windows[:WINDOWS]]
    placed = [PLACED[before if k < first else later] for k in range(1, WINDOWS + 1)]
    assert starts == [b + guard - e for b, e in zip(wanted, placed)], \
        f"E' of the windows {[b + guard - s for s, b in zip(starts, wanted)]} against {placed}"
    assert failed_windows(unit, WINDOWS - 1) == []
    assert unit.losses == []


# ----------------------------------------------------------------------------
# Late limit of the timing error filter
# ----------------------------------------------------------------------------

def errors_after_measurements(cofdm, guard, fe_i, fe_q, wanted):
    """The unit and e after the measurement of symbols 0, 1 ... at b(k+1) + 7,
    at the boundaries given."""
    taken = {b + 7: k for k, b in enumerate(wanted)}
    errors = [None] * len(wanted)

    def after(n, unit):
        if n in taken:
            errors[taken[n]] = unit.error

    unit = run(cofdm, guard, 4, fe_i, fe_q, after=after)
    return unit, errors


def check_track(cofdm, guard, offsets, symbols, steps, deltas, errors, failed=(),
                moves=()):
    """Stimulus against the measurements, then the model's boundaries, e after
    every measurement, failed windows and moves, with no restart."""
    count = len(steps) + 2
    fe_i, fe_q = guard_stream.stream(guard, offsets, symbols)
    wanted = expected_boundaries(guard, steps)

    m = metric(fe_i, fe_q, guard)
    assert [measured(m, b)[0] for b in wanted] == deltas, "stimulus"

    unit, found_errors = errors_after_measurements(cofdm, guard, fe_i, fe_q, wanted)
    found = guard_stream.boundaries(unit, guard, 4)
    assert found[:count] == wanted, \
        f"steps {list(np.diff(found[1:count]) - 1024 - guard)} against {steps}"
    assert found_errors == errors
    assert failed_windows(unit, count - 1) == list(failed)
    assert [amount for _, amount in unit.moves] == [amount for _, amount in moves]
    assert [n for n, _ in unit.moves] == [wanted[k] + 7 for k, _ in moves]
    assert unit.losses == []
    assert (wanted[4], TRACK) in unit.states


# Symbol 6 ends `late` samples after its place and the symbols from 7 on 2
# samples after theirs. The filter takes the late peak as 3 at most, and
# the +2 readings that follow lift e by 1 a symbol (e = 3, 4 ... 8, then 9
# slips b(14) one sample late and leaves e at -7). Taken whole, +4, +5 and
# +8 would give e of 4, 5 and 8 after symbol 6 and slip b(13), b(12) and
# b(9). Window 6 starts 4 + late samples before its body and window 7 six
# samples before its own, so every window lies in its guard.
ONE_LATE = [3, 4, 5, 8]


@pytest.mark.parametrize("late", ONE_LATE)
@pytest.mark.parametrize("guard", [128, 64])
def test_one_late_peak(cofdm, guard, late):
    check_track(cofdm, guard, [0] * JUMP + [late, 2], 20,
                steps=[0] * 11 + [1, 0, 0],
                deltas=[0] * 6 + [late] + [2] * 6 + [1] * 3,
                errors=[0] * 6 + [3, 4, 5, 6, 7, 8, -7, -6, -5, -4])


@pytest.mark.parametrize("guard", [128, 64])
def test_late_peak_in_search(cofdm, guard):
    # Symbol 1, measured in the search, ends 8 samples late and the later
    # symbols 2 late. e takes 3 and then rises by 1 a symbol, and the first
    # tracked slip falls at b(9) (e = 9). Taken whole, e would be 8, 9 and
    # 10 after symbols 1 to 3, and the first tracked measurement would slip
    # b(6). A late peak moves nothing in the search.
    check_track(cofdm, guard, [0, 8, 2], 16,
                steps=[0] * 6 + [1, 0, 0, 0],
                deltas=[0, 8, 2, 2, 2, 2, 2, 2, 1, 1, 1, 1],
                errors=[0, 3, 4, 5, 6, 7, 8, -7, -6, -5, -4, -3])


@pytest.mark.parametrize("guard", [128, 64])
def test_early_peak_taken_whole(cofdm, guard):
    # Symbol 6 ends 8 samples early and the later symbols 5 early. Window 6
    # lies 4 samples past its body, so b(8) moves 4 samples in, and e takes
    # the whole -8 (e = -8, no slip). Window 7 lies 1 past as well but moves
    # nothing after the move of b(8). Symbol 7 then reads -1, which takes e
    # to -9 and slips b(9) one sample early (e = 7), after which every
    # symbol reads 0. With -8 taken as -3, e would be -3 and -4 and b(9)
    # would not slip.
    check_track(cofdm, guard, [0] * JUMP + [-8, -5], 16,
                steps=[0, 0, 0, 0, 0, -4, -1, 0, 0, 0],
                deltas=[0, 0, 0, 0, 0, 0, -8, -1, 0, 0, 0, 0],
                errors=[0] * 6 + [-8, 7, 6, 5, 4, 3],
                failed=[6, 7], moves=[(6, -4)])


@pytest.mark.parametrize("guard", [128, 64])
def test_steady_late_error_slips(cofdm, guard):
    # Every symbol from 6 on ends 2 samples late. e rises by 1 a symbol from
    # 2 to 8, and symbol 13 takes it to 9 and slips b(15) one sample late.
    # The symbols then read +1 and e climbs back toward 1, where a reading of
    # +1 no longer moves it.
    check_track(cofdm, guard, [0] * JUMP + [2], 24,
                steps=[0] * 12 + [1] + [0] * 5,
                deltas=[0] * 6 + [2] * 8 + [1] * 6,
                errors=[0] * 6 + [2, 3, 4, 5, 6, 7, 8, -7, -6, -5, -4, -3, -2, -1])


# A drift of one sample every 8 symbols from symbol 6 on (108.5 ppm with
# the 128-sample guard, 114.9 ppm with the 64-sample guard). The loop lags
# by 16 times the drift, 2 samples, and the peaks read up to 3 samples
# late, so the limit leaves every reading whole. The window slips late at
# b(23), b(33), b(42) and b(51) and ends with the peaks 2 samples late.
DRIFT_OFFSETS = [0] * JUMP + [1 + i // 8 for i in range(48)]
DRIFT_SLIPS   = [23, 33, 42, 51]
DRIFT_DELTAS  = ([0] * 6 + [1] * 8 + [2] * 16 + [3] * 2 + [2] * 6 + [3] * 3
                 + [2] * 5 + [3] * 4 + [2] * 4)


@pytest.mark.parametrize("guard", [128, 64])
def test_drift_is_followed(cofdm, guard):
    count = len(DRIFT_OFFSETS)
    steps = [1 if k in DRIFT_SLIPS else 0 for k in range(3, count + 1)]
    fe_i, fe_q = guard_stream.stream(guard, DRIFT_OFFSETS, count + 2)
    wanted = expected_boundaries(guard, steps)

    m = metric(fe_i, fe_q, guard)
    assert [measured(m, b)[0] for b in wanted] == DRIFT_DELTAS, "stimulus"

    unit = run(cofdm, guard, 4, fe_i, fe_q)
    found = guard_stream.boundaries(unit, guard, 4)
    assert found[:count] == wanted, \
        f"slips at {[k + 3 for k, s in enumerate(np.diff(found[1:count]) - 1024 - guard) if s]}"
    assert failed_windows(unit, count - 1) == []
    assert unit.moves == []
    assert unit.losses == []
