# ============================================================================
# test_pull_in.py : pull-in of the boundary during the search
# ============================================================================

import numpy as np
import pytest

import guard_stream
from guard_stream import expected_boundaries, measured, metric, pair_energy

EARLY     = 4
SYMBOLS   = 12      # symbols of the timing unit in the stream
TRACK     = 2
FLOOR     = 63      # least excess of the tail compare


# ----------------------------------------------------------------------------
# Stream, measurement and timing unit at E = 4
# ----------------------------------------------------------------------------

def stream(guard, offsets, weak=()):
    return guard_stream.stream(guard, offsets, SYMBOLS, weak)


def early_distance(m, boundary):
    delta, peak = measured(m, boundary)
    return delta if delta < 0 and peak >= 0 else 0


def window_part(energy, boundary, guard):
    return guard_stream.window_part(energy, boundary, guard, EARLY)


def past_body(energy, boundary, guard):
    u, h, _ = window_part(energy, boundary, guard)
    return u - 8 * h > FLOOR


def run(cofdm, guard, fe_i, fe_q):
    return guard_stream.run(cofdm, guard, EARLY, fe_i, fe_q)


def boundaries(unit, guard):
    return guard_stream.boundaries(unit, guard, EARLY)



# ----------------------------------------------------------------------------
# Moves of b(3), b(4) and b(5)
# ----------------------------------------------------------------------------

# Offsets of symbols 0, 1, 2 ..., weak symbols, a(0) to a(3), the windows
# among 1 to 4 that lie past their body by the tail compare, and the moves of
# b(3), b(4) and b(5). b(k+2) moves by max(a(k), a(k-1)) when both are -2 or
# less, where a(k) is the early distance of a strong peak (M >= 0), and a(k-1)
# counts as measured although it has already moved b(k+1). When window k lies
# past its body, b(k+2) moves by 4 or by that pull-in where it is larger,
# unless the measurement of symbol k - 1 moved b(k+1). At E = 4 window k lies
# past its body when the boundary is 5 or more samples late, and the tail
# compare sees it up to 13 samples late (9 past its body).
CASES = {
    # two symbols 3 early, b(3) takes both in
    "both_early_3":   ([-3],        (),   [-3, -3, 0, 0],   (),     [-3, 0, 0]),
    # the least early distance that moves
    "both_early_2":   ([-2],        (),   [-2, -2, 0, 0],   (),     [-2, 0, 0]),
    # Window 1 lies one sample past its body, so b(3) moves by 4, more than
    # the nearer -3. Window 2 lies there too, but b(3) has moved, and a(2)
    # is then -1.
    "nearer_of_two":  ([-3, -5],    (),   [-3, -5, -1, -1], (1, 2), [-4, 0, 0]),
    # -2 is the nearer, and a(1) = -4 pairs again with a(2) = -2, every
    # window inside its guard
    "nearer_inside":  ([-2, -4],    (),   [-2, -4, -2, 0],  (),     [-2, -2, 0]),
    # symbol 1 alone is early, so b(4) moves and b(3) does not
    "second_early":   ([0, -3],     (),   [0, -3, -3, 0],   (),     [0, -3, 0]),
    # symbol 0 alone is early, then symbols 2 and 3 move b(5)
    "first_early":    ([-3, 0, -3], (),   [-3, 0, -3, -3],  (),     [0, 0, -3]),
    # 1 sample is never taken, so b(5) stays one sample late
    "early_by_1":     ([-1],        (),   [-1, -1, -1, -1], (),     [0, 0, 0]),
    # a peak after the predicted one moves nothing
    "late_by_3":      ([3],         (),   [0, 0, 0, 0],     (),     [0, 0, 0]),
    # a weak peak gives a(k) = 0, also as the earlier of a pair
    "weak_first":     ([-3],        (0,), [0, -3, -3, 0],   (),     [0, -3, 0]),
    "weak_second":    ([-3],        (1,), [-3, 0, -3, -3],  (),     [0, 0, -3]),
    # The span limits every move to 8. Windows 1 and 2 lie 12 samples past
    # their body, where H holds 4 turned pairs and the tail compare sees
    # nothing, and window 3 lies 4 past, but the measurement of symbol 2 has
    # moved b(4).
    "largest_twice":  ([-16],       (),   [-8, -8, -8, 0],  (3,),   [-8, -8, 0]),
}


@pytest.mark.parametrize("name", list(CASES))
@pytest.mark.parametrize("guard", [128, 64])
def test_search_moves(cofdm, guard, name):
    offsets, weak, early, late, moves = CASES[name]
    fe_i, fe_q = stream(guard, offsets, weak)
    wanted = expected_boundaries(guard, moves)

    m = metric(fe_i, fe_q, guard)
    distances = [early_distance(m, b) for b in wanted[:4]]
    assert distances == early, f"stimulus gives a(k) = {distances}"
    energy = pair_energy(fe_i, fe_q)
    past = tuple(k for k in range(1, 5) if past_body(energy, wanted[k - 1], guard))
    assert past == late, f"stimulus puts windows {past} past their body"

    unit = run(cofdm, guard, fe_i, fe_q)
    found = boundaries(unit, guard)
    assert found[:5] == wanted, \
        f"moves {np.diff(found[1:5]) - 1024 - guard} against {moves}"
    assert unit.losses == []
    assert (wanted[4], TRACK) in unit.states, "track from b(5)"


# ----------------------------------------------------------------------------
# Filter after a move, and the largest moves
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("guard", [128, 64])
def test_filter_keeps_the_measurements_of_a_move(cofdm, guard):
    # A boundary 16 samples late. The filter takes -8, -8 and -8 in the
    # search and 0 at symbol 3, so e = -8, -16, -23, -22. The first tracked
    # measurement, 0 at b(5) + 7, leaves e = -21, which slips b(6) one
    # sample early. Window 3 lies 4 samples past its body, but the
    # measurement of symbol 2 has moved b(4), so b(5) stays.
    length = 1024 + guard
    fe_i, fe_q = stream(guard, [-16])
    steps = [-8, -8, 0, -1]
    wanted = expected_boundaries(guard, steps)

    m = metric(fe_i, fe_q, guard)
    assert [measured(m, b)[0] for b in wanted[:6]] == [-8, -8, -8, 0, 0, 1]
    energy = pair_energy(fe_i, fe_q)
    assert [k for k in range(1, 6) if past_body(energy, wanted[k - 1], guard)] == [3]

    unit = run(cofdm, guard, fe_i, fe_q)
    found = boundaries(unit, guard)
    assert found[:6] == wanted, \
        f"steps {np.diff(found[1:6]) - length} against {steps}"
    assert unit.losses == []


@pytest.mark.parametrize("guard", [128, 64])
def test_three_largest_moves(cofdm, guard):
    # A boundary 24 samples late reads -8 on symbols 0 to 3, so b(3), b(4)
    # and b(5) each move by 8 and b(5) lies on its symbol. Windows 1, 2 and
    # 3 start at the boundaries before those moves and lie 20, 20 and 12
    # samples past their body, so each counts toward the lock rule (32 U >=
    # 3 Q under a strong peak). The branch tracks from b(5), and the third
    # count restarts it at b(6), which the filter has slipped one sample
    # early (e = -30 after symbol 3, -29 after symbol 4). Window 4 lies 4
    # samples past its body, but the measurement of symbol 3 has moved b(5).
    length = 1024 + guard
    fe_i, fe_q = stream(guard, [-24])
    steps = [-8, -8, -8, -1]
    wanted = expected_boundaries(guard, steps)

    m = metric(fe_i, fe_q, guard)
    deltas = [measured(m, b)[0] for b in wanted[:5]]
    assert deltas == [-8, -8, -8, -8, 0]
    assert [early_distance(m, b) for b in wanted[:4]] == [-8, -8, -8, -8]
    energy = pair_energy(fe_i, fe_q)
    parts = [window_part(energy, b, guard) for b in wanted[:4]]
    assert [32 * u >= 3 * q for u, _, q in parts] == [True, True, True, False]
    assert [past_body(energy, b, guard) for b in wanted[:4]] == [False, False, False, True]

    unit = run(cofdm, guard, fe_i, fe_q)
    found = boundaries(unit, guard)
    assert found[:5] == wanted[:5], \
        f"steps {np.diff(found[1:5]) - length} against {steps[:3]}"
    assert (wanted[4], TRACK) in unit.states
    assert [loss["sample"] for loss in unit.losses] == [wanted[5]], "restart at b(6)"
    assert wanted[5] not in found


# Lateness of the first boundary, with the measurements of symbols 0 to 4,
# the moves of b(3) to b(6) and the windows that count toward the lock rule.
# At 18 samples symbol 2 still reads -8, so b(3) and b(4) move by 8 and b(5)
# by the pull-in of 2, and window 3, placed before the move of b(4), lies 6
# samples past its body, where U reaches 384 (32 U >= 3 Q). Windows 1 to 3
# count, and the branch restarts at b(6). At 17 samples window 3 lies 5
# past, U is 320 and it does not count, and the branch tracks on from b(5),
# one sample late. In both the tail compare sees window 3, but the
# measurement of symbol 2 has moved b(4). The filter holds e = -23 after
# symbol 4 in both and slips b(6) one sample early.
LATE = {
    17: ([-8, -8, -8, -1, -1], [-8, -8, 0, -1], [1, 2]),
    18: ([-8, -8, -8, -2, 0], [-8, -8, -2, -1], [1, 2, 3]),
}


@pytest.mark.parametrize("late", list(LATE))
@pytest.mark.parametrize("guard", [128, 64])
def test_late_acquisition_restart_limit(cofdm, guard, late):
    deltas, steps, counted = LATE[late]
    length = 1024 + guard
    fe_i, fe_q = stream(guard, [-late])
    wanted = expected_boundaries(guard, steps)

    m = metric(fe_i, fe_q, guard)
    assert [measured(m, b)[0] for b in wanted[:5]] == deltas
    energy = pair_energy(fe_i, fe_q)
    parts = [window_part(energy, b, guard) for b in wanted[:4]]
    assert [k for k, (u, _, q) in enumerate(parts, start=1) if 32 * u >= 3 * q] == counted
    assert [past_body(energy, b, guard) for b in wanted[:4]] == [False, False, True, False]

    unit = run(cofdm, guard, fe_i, fe_q)
    found = boundaries(unit, guard)
    assert found[:5] == wanted[:5], \
        f"steps {np.diff(found[1:5]) - length} against {steps[:3]}"
    assert (wanted[4], TRACK) in unit.states
    if len(counted) == 3:
        assert [loss["sample"] for loss in unit.losses] == [wanted[5]], "restart at b(6)"
        assert wanted[5] not in found
    else:
        assert found[5] == wanted[5]
        assert unit.losses == []


# ----------------------------------------------------------------------------
# Track state
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("guard", [128, 64])
def test_track_state_only_slips(cofdm, guard):
    # Symbols 3 on end 3 samples early. a(2) = 0, so b(5) stays. Symbols 4
    # and 5 are measured in track, where the pair moves nothing and only
    # the filter acts: e = -3 after symbol 3, -6 after 4 and -9 after 5,
    # which slips b(7) one sample early (e = 7). Symbols 6 to 8 then read
    # -2 and take e to 4, 1 and -2, so b(8) to b(10) do not slip.
    length = 1024 + guard
    fe_i, fe_q = stream(guard, [0, 0, 0, -3])
    steps = [0, 0, 0, 0, -1, 0, 0, 0]
    wanted = expected_boundaries(guard, steps)

    m = metric(fe_i, fe_q, guard)
    deltas = [measured(m, b)[0] for b in wanted[:9]]
    assert deltas == [0, 0, 0, -3, -3, -3, -2, -2, -2]

    unit = run(cofdm, guard, fe_i, fe_q)
    found = boundaries(unit, guard)
    assert found[:10] == wanted, \
        f"steps {np.diff(found[1:10]) - length} against {steps}"
    assert unit.losses == []
    assert (wanted[4], TRACK) in unit.states
