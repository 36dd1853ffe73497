# ============================================================================
# test_estimator.py : branch records on a flat channel
# ============================================================================

import numpy as np
import pytest

REFERENCE_CODE = 0x20
GAIN_DB_PER_CODE = 1.0


def fft_outputs(cofdm, channel, amplitude, mod=2, seed=1, fixed=True):
    """FFT outputs in output order for one transmitted symbol through a flat channel."""
    plan, tx = cofdm("plan"), cofdm("tx")
    sent = tx.transmit(1, mod=mod, guard=128, seed=seed)
    y = (amplitude * channel * np.asarray(sent.carriers[0]))[np.asarray(plan.POSITION_BINS)]
    if fixed:
        return np.round(y.real).astype(np.int64), np.round(y.imag).astype(np.int64), sent
    return y.real.copy(), y.imag.copy(), sent


def records(cofdm, channel, amplitude, fixed, gain_code=REFERENCE_CODE, mod=2):
    estimator = cofdm("estimator").Estimator(fixed=fixed)
    re, im, sent = fft_outputs(cofdm, channel, amplitude, mod=mod, fixed=fixed)
    return estimator.symbol(re, im, gain_code), sent


@pytest.mark.parametrize("fixed", [True, False])
def test_record_order(cofdm, fixed):
    plan = cofdm("plan")
    result, _ = records(cofdm, 0.8, 8192, fixed)
    assert len(result) == 800
    assert np.all(result["kind"] == 0)
    assert list(result["bin"]) == [int(plan.POSITION_BINS[p]) for p in plan.ACTIVE_POSITIONS]
    assert list(result["pilot"]) == [1] * 100 + [0] * 700


@pytest.mark.parametrize("fixed", [True, False])
@pytest.mark.parametrize("channel", [1.0, 0.7 * np.exp(0.6j), 0.35 * np.exp(-2.5j), 1.2 * np.exp(3.0j)])
@pytest.mark.parametrize("mod", [0, 2, 3])
def test_z_over_w_recovers_the_levels(cofdm, fixed, channel, mod):
    plan, qam = cofdm("plan"), cofdm("qam")
    result, sent = records(cofdm, channel, 8192, fixed, mod=mod)
    z = result["z_re"] + 1j * result["z_im"]
    ratio = z / result["w"]
    pilots = np.asarray(plan.PILOT_VALUES, dtype=float)
    pilot_bins = [f % 1024 for f in plan.PILOT_FREQS]
    wanted_pilots = dict(zip(pilot_bins, pilots))
    for record, value in zip(result[:100], ratio[:100]):
        assert abs(value - wanted_pilots[int(record["bin"])]) < 0.01
    levels = np.asarray(qam.map_bits(np.asarray(sent.bits[0]), mod)) / 2 ** (mod + 1)
    assert np.max(np.abs(ratio[100:] - levels)) < 0.01


def test_fields_fit_the_record(cofdm):
    for channel in (1.5, 0.1 * np.exp(1j)):
        result, _ = records(cofdm, channel, 16384, True)
        for field in ("z_re", "z_im"):
            assert result[field].min() >= -2 ** 17 and result[field].max() < 2 ** 17
        assert result["w"].min() >= 0 and result["w"].max() < 2 ** 18


@pytest.mark.parametrize("fixed", [True, False])
def test_gain_code_rescales_to_the_input(cofdm, fixed):
    # pilots above 2^12 at every code, so that no record shift is taken
    estimator = cofdm("estimator")
    base, _ = records(cofdm, 0.6 * np.exp(0.4j), 16384, fixed)
    for code in (REFERENCE_CODE - 6, REFERENCE_CODE + 6):
        gain = 10 ** ((code - REFERENCE_CODE) * GAIN_DB_PER_CODE / 20)
        scaled, _ = records(cofdm, 0.6 * np.exp(0.4j) * gain, 16384, fixed, gain_code=code)
        referred = 2.0 ** estimator.exponent(code)
        for field in ("z_re", "z_im", "w"):
            tolerance = 1e-6 * np.max(np.abs(base["w"])) if not fixed else 0.01 * np.max(np.abs(base["w"]))
            assert np.max(np.abs(scaled[field] * referred - base[field])) <= tolerance


def test_exponent_and_mantissa_tables(cofdm):
    estimator = cofdm("estimator")
    assert estimator.exponent(32) == 0 and estimator.GAIN_TABLE[32] == 8192
    assert estimator.exponent(20) == 4 and estimator.exponent(63) == -10
    assert estimator.exponent(0) == 11 and estimator.GAIN_TABLE[0] == 6340
    for code in range(64):
        mantissa = estimator.GAIN_TABLE[code] / 8192
        assert 0.5 < mantissa <= 1.0
        referred = mantissa * 2.0 ** estimator.exponent(code)
        assert abs(10 * np.log10(referred) - (32 - code)) < 0.01


@pytest.mark.parametrize("code", list(range(20, 64)))
def test_no_field_saturates_at_the_target(cofdm, code):
    # the same FFT level at every code, as with the ADC at the AGC target,
    # 1 dB above the pilot level of the top-level scenarios
    estimator = cofdm("estimator")
    level = 15900 * 10 ** (1.0 / 20)
    result, _ = records(cofdm, 1.0, level, True, gain_code=code)
    assert np.abs(result["z_re"]).max() < 2 ** 17 - 1
    assert np.abs(result["z_im"]).max() < 2 ** 17 - 1
    assert result["w"].max() < 2 ** 18 - 1
    assert result["w"][result["pilot"] == 1].min() > 2 ** 14
