# ============================================================================
# test_tail_compare.py : tail compare of the window part and the move
# ============================================================================

import numpy as np
import pytest

import guard_stream
from guard_stream import (PEAK_SPAN, SEGMENT, boundaries, expected_boundaries,
                          measured, metric, pair_energy, placed, run, window_part)

SYMBOLS   = 14      # symbols of the timing unit in the stream
FLOOR     = 63      # least excess of the tail compare
TRACK     = 2
JUMP      = 6       # first symbol of a jump in track
CHECKED   = 14      # boundaries b(1) to b(14) compared


# ----------------------------------------------------------------------------
# Stream with placed symbol ends
# ----------------------------------------------------------------------------

def stream(guard, offsets):
    return guard_stream.stream(guard, offsets, SYMBOLS)


# Steps (a, b) of the I and Q axes, each in the direction of the sample's own
# sign, that give its pair the energy named. With r = d + step and d of 16
# per axis the rounded products leave (a^2 + b^2 + 8) >> 4. The step of 1
# lies at right angles to the sample, so Re(r conj(d)) keeps its value and
# the change lies in the power of the moved sample alone, which a copy
# summed at the wrong place then loses. No step at right angles gives 63 or
# 64 (2 a^2 of 968 gives 61 and 1,058 gives 66), so the others also move
# Re(r conj(d)).
STEPS = {1: (2, -2), 63: (31, 7), 64: (32, 0), 70: (33, 5), 71: (33, 7)}


def set_pair(fe_i, fe_q, n, energy):
    """Sample n moved off its partner so that their pair has the energy given."""
    step_i, step_q = STEPS[energy]
    r_i = (int(fe_i[n]) + 128) >> 8
    r_q = (int(fe_q[n]) + 128) >> 8
    fe_i[n] = 256 * (r_i + step_i * np.sign(r_i))
    fe_q[n] = 256 * (r_q + step_q * np.sign(r_q))


# ----------------------------------------------------------------------------
# Window part decisions, restated from the text
# ----------------------------------------------------------------------------

def excess(energy, boundary, guard, early):
    """U - 8 H, which marks the window as past its body above 63."""
    u, h, _ = window_part(energy, boundary, guard, early)
    return u - 8 * h


def judged(energy, boundaries, guard, early):
    """Windows 1, 2 ... that fail the pass compare, the tighter compare
    after a lock count or the tail compare, and those that count toward the
    lock rule (every peak here is strong)."""
    failed, counted = [], []
    after_count = False
    for k, boundary in enumerate(boundaries, start=1):
        u, h, q = window_part(energy, boundary, guard, early)
        passes = 64 * u < 5 * q and (32 * u < q or not after_count)
        if not passes or u - 8 * h > FLOOR:
            failed.append(k)
        after_count = 32 * u >= 3 * q
        if after_count:
            counted.append(k)
    return failed, counted


# ----------------------------------------------------------------------------
# Results of the timing unit
# ----------------------------------------------------------------------------

def failed_windows(unit, last):
    """Windows 1 to `last` whose guard result failed."""
    results = dict(unit.guards)
    return [k for k, w in enumerate(unit.windows[:last], start=1)
            if not results[w["sequence"]]]


def expected_moves(wanted, moves):
    """The move that symbol k decides, listed at its measurement b(k+1) + 7."""
    return [(wanted[k] + PEAK_SPAN - 1, amount) for k, amount in moves]


# ----------------------------------------------------------------------------
# Segment at the end of the window
# ----------------------------------------------------------------------------

# E written and the samples that window 6 and the later windows lie past
# their body before any move (symbols from 6 on end E' + past samples early,
# E' = max(min(E, 4), 2) placing the window), with the
# steps of b(3) to b(14), the windows that fail the guard test, those that
# count toward the lock rule and the moves (symbol, samples). A window 1 to 9
# samples past its body holds as many turned pairs at the end of its
# segment, so U - 8 H is 64 times the samples past up to 8, and exactly 64
# for 9, where H holds one turned pair. It is not combined, and b(8) moves 4
# samples in. Window 7 still lies past its body, but the measurement of
# symbol 6 has moved b(8), so b(9) takes only the filter. A window 5 to 9
# past lies 1 to 5 past after the move, so window 8 moves b(10) again, and
# window 9, where it still lies past its body, follows that move and moves
# nothing. From 6 past on U reaches 384 (32 U >= 3 Q), so windows 6 and 7
# count toward the lock rule, window 8 does not, and the branch tracks on.
# Every later step is a slip of the filter, which takes every measurement
# as before.
#
# E of 0 places the window as E of 2 does, so its rows are worked out at
# E' = 2. E of 1 and 2 would repeat them and are left out. The windows that
# fail, count and move are those of E of 4, and only the filter's slips
# differ, because the symbols end 2 samples later and every measurement
# from symbol 6 on reads 2 samples later, or less where the span's edge of
# -8 holds it.
POSITION = {
    (0, -1): ([0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0],     [],           [],     []),
    (0, 0):  ([0, 0, 0, 0, 0, 0, 0, 0, 0, -1, 0, 0],    [],           [],     []),
    (0, 1):  ([0, 0, 0, 0, 0, -4, 0, 0, 0, 0, 0, 0],    [6, 7],       [],     [(6, -4)]),
    (0, 2):  ([0, 0, 0, 0, 0, -4, 0, 0, 0, 0, 0, 0],    [6, 7],       [],     [(6, -4)]),
    (0, 4):  ([0, 0, 0, 0, 0, -4, 0, -1, 0, 0, 0, 0],   [6, 7],       [],     [(6, -4)]),
    (0, 5):  ([0, 0, 0, 0, 0, -4, -1, -4, 0, 0, 0, 0],  [6, 7, 8],    [],     [(6, -4), (8, -4)]),
    (0, 6):  ([0, 0, 0, 0, 0, -4, -1, -4, 0, 0, 0, 0],  [6, 7, 8, 9], [6, 7], [(6, -4), (8, -4)]),
    (0, 8):  ([0, 0, 0, 0, 0, -4, -1, -4, 0, 0, 0, 0],  [6, 7, 8, 9], [6, 7], [(6, -4), (8, -4)]),
    (0, 9):  ([0, 0, 0, 0, 0, -4, -1, -4, 0, -1, 0, 0], [6, 7, 8, 9], [6, 7], [(6, -4), (8, -4)]),
    (4, -1): ([0, 0, 0, 0, 0, 0, 0, -1, 0, 0, 0, 0],    [],           [],     []),
    (4, 0):  ([0, 0, 0, 0, 0, 0, 0, -1, 0, 0, 0, -1],   [],           [],     []),
    (4, 1):  ([0, 0, 0, 0, 0, -4, 0, 0, 0, -1, 0, 0],   [6, 7],       [],     [(6, -4)]),
    (4, 2):  ([0, 0, 0, 0, 0, -4, 0, -1, 0, 0, 0, 0],   [6, 7],       [],     [(6, -4)]),
    (4, 4):  ([0, 0, 0, 0, 0, -4, -1, 0, 0, 0, -1, 0],  [6, 7],       [],     [(6, -4)]),
    (4, 5):  ([0, 0, 0, 0, 0, -4, -1, -4, 0, 0, 0, 0],  [6, 7, 8],    [],     [(6, -4), (8, -4)]),
    (4, 6):  ([0, 0, 0, 0, 0, -4, -1, -4, 0, 0, 0, 0],  [6, 7, 8, 9], [6, 7], [(6, -4), (8, -4)]),
    (4, 8):  ([0, 0, 0, 0, 0, -4, -1, -4, -1, 0, 0, 0], [6, 7, 8, 9], [6, 7], [(6, -4), (8, -4)]),
    (4, 9):  ([0, 0, 0, 0, 0, -4, -1, -4, -1, 0, 0, 0], [6, 7, 8, 9], [6, 7], [(6, -4), (8, -4)]),
}


@pytest.mark.parametrize("early,past", list(POSITION))
@pytest.mark.parametrize("guard", [128, 64])
def test_window_past_its_body(cofdm, guard, early, past):
    steps, failed, counted, moves = POSITION[early, past]
    fe_i, fe_q = stream(guard, [0] * JUMP + [-(placed(early) + past)])
    wanted = expected_boundaries(guard, steps)

    m = metric(fe_i, fe_q, guard)
    assert measured(m, wanted[JUMP])[0] == max(-(placed(early) + past), -PEAK_SPAN)
    energy = pair_energy(fe_i, fe_q)
    tail = excess(energy, wanted[JUMP - 1], guard, early)
    assert tail == (64 * past if 1 <= past <= 8 else 64 if past == 9 else 0)
    if 1 <= past <= 4:
        u, _, q = window_part(energy, wanted[JUMP - 1], guard, early)
        assert 64 * u < 5 * q, "the pass compare alone combines the window"
    assert judged(energy, wanted[:CHECKED - 1], guard, early) == (failed, counted)

    unit = run(cofdm, guard, early, fe_i, fe_q)
    found = boundaries(unit, guard, early)
    assert found[:CHECKED] == wanted, \
        f"steps {np.diff(found[1:CHECKED]) - 1024 - guard} against {steps}"
    assert failed_windows(unit, CHECKED - 1) == failed
    assert unit.moves == expected_moves(wanted, moves)
    assert unit.losses == []


@pytest.mark.parametrize("guard", [128, 64])
def test_window_beyond_the_tail_compare(cofdm, guard):
    # At E = 4 symbols from 6 on end 14 samples early, so windows 6 to 8 lie
    # 10 samples past their body. H then holds 2 turned pairs and U - 8 H is
    # -384, so the tail compare moves nothing, and 32 U >= 3 Q counts each
    # toward the lock rule. The filter (e = -8, then -16) slips b(9) one
    # sample early, which leaves window 9 nine samples past its body, where
    # U - 8 H is exactly 64, so the measurement of symbol 9 moves b(11) 4
    # samples in, in place of the slip that e = -16 asks for. Window 9
    # counts as well, and the third count, that of window 8, restarts the
    # branch at b(11).
    early = 4
    length = 1024 + guard
    fe_i, fe_q = stream(guard, [0] * JUMP + [-14])
    steps = [0, 0, 0, 0, 0, 0, -1, 0, -4]
    wanted = expected_boundaries(guard, steps)

    energy = pair_energy(fe_i, fe_q)
    assert excess(energy, wanted[JUMP - 1], guard, early) == -384
    assert excess(energy, wanted[8], guard, early) == 64
    assert judged(energy, wanted[:9], guard, early) == ([6, 7, 8, 9], [6, 7, 8, 9])

    unit = run(cofdm, guard, early, fe_i, fe_q)
    found = boundaries(unit, guard, early)
    assert found[:10] == wanted[:10], \
        f"steps {np.diff(found[1:10]) - length} against {steps[:8]}"
    assert failed_windows(unit, 9) == [6, 7, 8, 9]
    assert unit.moves == expected_moves(wanted, [(9, -4)])
    assert [loss["sample"] for loss in unit.losses] == [wanted[10]], "restart at b(11)"


# ----------------------------------------------------------------------------
# Threshold of the tail compare
# ----------------------------------------------------------------------------

# Pairs of the segment of window 6 (0 to 15, -1 the pair before it and 16
# the one after the window) set to the energies given, on the window's own
# sample or on its copy 1,024 samples earlier, at E = 4 in a stream whose
# windows lie in place, with U - 8 H and whether the window lies past its
# body. Pairs 0 to 7 form H and pairs 8 to 15 the tail.
THRESHOLD = {
    "last_pair_64":       ([(15, "sample", 64)],                    64,   True),
    "last_pair_63":       ([(15, "sample", 63)],                    63,   False),
    "head_and_tail_64":   ([(0, "sample", 1), (8, "sample", 71)],   64,   True),
    "head_and_tail_63":   ([(0, "sample", 1), (8, "sample", 70)],   63,   False),
    "copy_64":            ([(13, "copy", 64)],                      64,   True),
    "copy_63":            ([(13, "copy", 63)],                      63,   False),
    "last_copy":          ([(15, "copy", 64)],                      64,   True),
    "first_copy":         ([(0, "copy", 1), (8, "sample", 70)],     63,   False),
    "first_tail_pair":    ([(8, "sample", 64)],                     64,   True),
    "last_head_pair":     ([(7, "sample", 64)],                     -448, False),
    "before_the_segment": ([(-1, "sample", 1), (15, "sample", 64)], 64,   True),
    "after_the_window":   ([(16, "sample", 64)],                    0,    False),
}

# A window past its body moves b(8) 4 samples in, so windows 8 on start 4
# samples early. The filter reads +4 from symbol 7 on, takes it as 3 and
# slips b(12) one sample late (e = 3, 5, 7, 9).
MOVED = [0, 0, 0, 0, 0, -4, 0, 0, 0, 1, 0, 0]


@pytest.mark.parametrize("name", list(THRESHOLD))
@pytest.mark.parametrize("guard", [128, 64])
def test_tail_threshold(cofdm, guard, name):
    pairs, tail, seen = THRESHOLD[name]
    early = 4
    fe_i, fe_q = stream(guard, [0])
    steps = MOVED if seen else [0] * (CHECKED - 2)
    wanted = expected_boundaries(guard, steps)
    start = wanted[JUMP - 1] + guard - placed(early)
    for pair, side, energy in pairs:
        n = start + 1024 - SEGMENT + pair
        set_pair(fe_i, fe_q, n if side == "sample" else n - 1024, energy)

    m = metric(fe_i, fe_q, guard)
    assert [measured(m, b)[0] for b in wanted[:JUMP + 1]] == [0] * (JUMP + 1)
    energy = pair_energy(fe_i, fe_q)
    assert excess(energy, wanted[JUMP - 1], guard, early) == tail
    failed = [JUMP] if seen else []
    assert judged(energy, wanted[:CHECKED - 1], guard, early) == (failed, [])

    unit = run(cofdm, guard, early, fe_i, fe_q)
    found = boundaries(unit, guard, early)
    assert found[:CHECKED] == wanted, \
        f"steps {np.diff(found[1:CHECKED]) - 1024 - guard} against {steps}"
    assert failed_windows(unit, CHECKED - 1) == failed
    assert unit.moves == expected_moves(wanted, [(JUMP, -4)] if seen else [])
    assert unit.losses == []


# ----------------------------------------------------------------------------
# Move in the search state
# ----------------------------------------------------------------------------

# Offsets of symbols 0, 1, 2 ..., a(0) to a(3), the windows among 1 to 5
# that lie past their body, the steps of b(3) to b(6), of which b(6) is the
# first decision in track, and the moves. A window past its body moves the
# next boundary but one by 4, or by the pull-in where that is larger, unless
# the measurement before moved it, and a move of the search is listed with
# the pull-ins. b(2) never moves.
SEARCH = {
    # window 1 lies one sample past its body and no pull-in is due
    "tail_alone":        ([0, -5],             [0, -5, -1, -1],  (1, 2),    [-4, 0, 0, 0],
                          [(1, -4)]),
    # Window 1 lies 9 samples past its body (U - 8 H of 64) and no pull-in
    # is due. Symbols 1 and 2 then pull b(4) in by 8, and window 3, 5 past,
    # follows that pull-in and moves nothing.
    "far_tail_alone":    ([0, -13],            [0, -8, -8, -1],  (1, 2, 3), [-4, -8, 0, -1],
                          [(1, -4), (2, -8)]),
    # the move of 4 is larger than the pull-in of 2
    "tail_over_pull_in": ([-2, -5],            [-2, -5, -1, -1], (1, 2),    [-4, 0, 0, -1],
                          [(1, -4)]),
    # the pull-in of 7 is larger than the move of 4
    "pull_in_over_tail": ([-7],                [-7, -7, 0, 0],   (1, 2),    [-7, 0, 0, -1],
                          [(1, -7)]),
    # symbol 0 reads the largest early distance and window 1 lies 5 past
    "symbol_0_largest":  ([-9],                [-8, -8, -1, -1], (1, 2),    [-8, 0, 0, -1],
                          [(1, -8)]),
    # window 3 lies 4 past, but the measurement of symbol 2 moved b(4)
    "after_pull_in":     ([-16],               [-8, -8, -8, 0],  (3,),      [-8, -8, 0, -1],
                          [(1, -8), (2, -8)]),
    # symbol 3 moves b(5) by 4, and window 4, tracked, lies past its body too
    "symbol_3":          ([0, 0, -3, -7],      [0, 0, -3, -7],   (3, 4),    [0, 0, -4, -1],
                          [(3, -4)]),
    # symbol 3 pulls b(5) in by 3, and window 4, tracked, lies past its body
    "symbol_3_pull_in":  ([0, 0, -3, -3, -6],  [0, 0, -3, -3],   (4,),      [0, 0, -3, -1],
                          [(3, -3)]),
}


# Windows 1 and 2 of after_pull_in lie 12 samples past their body and those
# of far_tail_alone 9, so both count toward the lock rule.
COUNTED = {"after_pull_in": [1, 2], "far_tail_alone": [1, 2]}


@pytest.mark.parametrize("name", list(SEARCH))
@pytest.mark.parametrize("guard", [128, 64])
def test_move_in_search(cofdm, guard, name):
    offsets, early_distances, late, steps, moves = SEARCH[name]
    early = 4
    length = 1024 + guard
    fe_i, fe_q = stream(guard, offsets)
    wanted = expected_boundaries(guard, steps)

    m = metric(fe_i, fe_q, guard)
    distances = []
    for b in wanted[:4]:
        delta, peak = measured(m, b)
        distances.append(delta if delta < 0 and peak >= 0 else 0)
    assert distances == early_distances, f"stimulus gives a(k) = {distances}"
    energy = pair_energy(fe_i, fe_q)
    past = tuple(k for k in range(1, 6)
                 if excess(energy, wanted[k - 1], guard, early) > FLOOR)
    assert past == late, f"stimulus puts windows {past} past their body"
    failed, counted = judged(energy, wanted[:5], guard, early)
    assert counted == COUNTED.get(name, []), "windows that count toward the lock rule"

    unit = run(cofdm, guard, early, fe_i, fe_q)
    found = boundaries(unit, guard, early)
    assert found[1] - found[0] == length, "b(2) never moves"
    assert found[:6] == wanted, \
        f"steps {np.diff(found[1:6]) - length} against {steps}"
    assert failed_windows(unit, 5) == failed
    assert (wanted[4], TRACK) in unit.states, "track from b(5)"
    assert unit.moves == expected_moves(wanted, moves)
    assert unit.losses == []


# ----------------------------------------------------------------------------
# Move in place of a slip
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("guard", [128, 64])
def test_move_in_place_of_a_slip(cofdm, guard):
    # At E = 4 symbol 6 ends 2 samples early and the later symbols 8 early.
    # Symbol 6 reads -2 (e = -2) and symbol 7 reads -8 (e = -10), so a slip
    # of one sample early is due at b(9), and window 7 lies 4 samples past
    # its body. b(9) moves 4 samples in, in place of the slip, and e takes
    # the slip's +16 as if the slip were made (e = 6). Window 8 lies 4 past
    # as well but moves nothing. Symbol 8 reads -4 (e = 1), so b(10) does not
    # slip, where e = -10 would have slipped it. Symbols 9 to 11 read -4
    # (e = -4, -8, -12) and slip b(13) one sample early.
    early = 4
    length = 1024 + guard
    fe_i, fe_q = stream(guard, [0] * JUMP + [-2, -8])
    steps = [0, 0, 0, 0, 0, 0, -4, 0, 0, 0, -1, 0]
    wanted = expected_boundaries(guard, steps)

    m = metric(fe_i, fe_q, guard)
    assert [measured(m, b)[0] for b in wanted[JUMP:CHECKED]] == \
        [-2, -8, -4, -4, -4, -4, -3, -3]
    energy = pair_energy(fe_i, fe_q)
    assert judged(energy, wanted[:CHECKED - 1], guard, early) == ([7, 8], [])

    unit = run(cofdm, guard, early, fe_i, fe_q)
    found = boundaries(unit, guard, early)
    assert found[:CHECKED] == wanted, \
        f"steps {np.diff(found[1:CHECKED]) - length} against {steps}"
    assert failed_windows(unit, CHECKED - 1) == [7, 8]
    assert unit.moves == expected_moves(wanted, [(7, -4)])
    assert unit.losses == []
