# ============================================================================
# test_dc_erasure.py : data carriers erased next to the ADC's DC
# ============================================================================

import numpy as np
import pytest

BIN = 1 << 14
SIXTEENTH = 1 << 10


def word(integer, sixteenth, rest=0):
    return integer * BIN + sixteenth * SIXTEENTH + rest


def erased(cofdm, nco):
    return sorted(cofdm("estimator").dc_carriers(nco))


# ----------------------------------------------------------------------------
# Rule by case
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("integer", range(-4, 4))
def test_word_within_a_sixteenth_above_a_bin(cofdm, integer):
    wanted = [] if integer == 0 else [-integer]
    for rest in (0, 1, SIXTEENTH - 1):
        assert erased(cofdm, word(integer, 0, rest)) == wanted


@pytest.mark.parametrize("integer", range(-4, 4))
def test_word_within_a_sixteenth_below_a_bin(cofdm, integer):
    wanted = [] if integer == -1 else [-integer - 1]
    for rest in (0, SIXTEENTH - 1):
        assert erased(cofdm, word(integer, 15, rest)) == wanted


@pytest.mark.parametrize("integer", range(-4, 4))
@pytest.mark.parametrize("sixteenth", range(1, 15))
def test_two_carriers_either_side_between_bins(cofdm, integer, sixteenth):
    wanted = [k for k in range(-integer - 2, -integer + 2) if k != 0]
    for rest in (0, SIXTEENTH - 1):
        assert erased(cofdm, word(integer, sixteenth, rest)) == wanted


# ----------------------------------------------------------------------------
# Null, boundaries, negative words
# ----------------------------------------------------------------------------

def test_null_is_never_erased(cofdm):
    assert erased(cofdm, 0) == []
    assert erased(cofdm, -1) == []
    assert erased(cofdm, word(0, 8)) == [-2, -1, 1]
    assert erased(cofdm, word(-1, 8)) == [-1, 1, 2]
    for nco in range(-3 * BIN, 3 * BIN, SIXTEENTH // 4):
        assert 0 not in erased(cofdm, nco)


def test_sixteenth_boundaries(cofdm):
    assert erased(cofdm, word(1, 1) - 1) == [-1]
    assert erased(cofdm, word(1, 1)) == [-3, -2, -1]
    assert erased(cofdm, word(1, 15) - 1) == [-3, -2, -1]
    assert erased(cofdm, word(1, 15)) == [-2]
    assert erased(cofdm, word(2, 0) - 1) == [-2]
    assert erased(cofdm, word(2, 0)) == [-2]


def test_quarter_boundaries_change_nothing(cofdm):
    for integer in (-3, -1, 1, 2):
        for quarter in (4, 8, 12):
            below = erased(cofdm, word(integer, quarter) - 1)
            assert below == erased(cofdm, word(integer, quarter))
            assert len(below) >= 3


@pytest.mark.parametrize("offset, wanted", [
    (-1.95, [2]), (-1.967, [2]), (-0.5, [-1, 1, 2]), (-2.5, [1, 2, 3, 4]),
    (-2.4, [1, 2, 3, 4]), (-1.6, [1, 2, 3]), (-0.97, [1]), (-2.03, [2]),
    (-0.04, []), (-1.0, [1]), (2.4, [-4, -3, -2, -1]), (1.18, [-3, -2, -1]),
])
def test_negative_and_positive_offsets(cofdm, offset, wanted):
    assert erased(cofdm, int(round(offset * BIN))) == wanted


def test_every_carrier_within_two_bins_unless_near_a_bin(cofdm):
    """Against the geometry, with the DC at carrier -o for the offset o."""
    for nco in range(-4 * BIN, 4 * BIN, 37):
        offset = nco / BIN
        fraction = offset - np.floor(offset)
        if fraction < 1 / 16 or fraction >= 15 / 16:
            wanted = [round(-offset)]
        else:
            wanted = [k for k in range(-8, 9) if abs(k + offset) < 2]
        assert erased(cofdm, nco) == [k for k in wanted if k != 0], nco


# ----------------------------------------------------------------------------
# Records of the erased carriers
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("fixed", [True, False])
@pytest.mark.parametrize("offset", [-2.4, -1.95, -0.97, 0.03, 1.18, 2.21])
def test_records_of_erased_carriers_are_zero(cofdm, fixed, offset):
    plan, tx = cofdm("plan"), cofdm("tx")
    sent = tx.transmit(1, mod=3, guard=128, seed=5)
    y = (8192 * 0.8 * np.asarray(sent.carriers[0]))[np.asarray(plan.POSITION_BINS)]
    re, im = y.real.copy(), y.imag.copy()
    if fixed:
        re, im = np.round(re).astype(np.int64), np.round(im).astype(np.int64)
    nco = int(round(offset * BIN))
    plain = cofdm("estimator").Estimator(fixed=fixed).symbol(re, im, 0x20)
    cut = cofdm("estimator").Estimator(fixed=fixed).symbol(re, im, 0x20, nco=nco)

    targets = {k % plan.N for k in cofdm("estimator").dc_carriers(nco)}
    zero = (cut["z_re"] == 0) & (cut["z_im"] == 0) & (cut["w"] == 0)
    hit = np.isin(cut["bin"], list(targets))
    assert hit.sum() == len(targets)
    assert np.all(zero[hit]) and not np.any(cut["pilot"][hit])
    for field in ("z_re", "z_im", "w"):
        assert np.array_equal(cut[field][~hit], plain[field][~hit])
    assert np.all(plain["w"][hit] > 0)
